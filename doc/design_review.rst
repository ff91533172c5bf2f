..
   ==========================================================================
   design_review.rst
   Review findings against the plan and their coverage
   ==========================================================================

=====================
Design review results
=====================

1 Findings
==========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and who reported faults with a failing case. A
second reading of the plan added the cases of section 2. Each row gives the
failing case, its severity, the fix that the specification adopted and the
bench run or flow run that covers it. Bench runs are named by their
``+test`` plusarg. The last column says whether that coverage has run.

The first review's findings are listed in the following table.

===== ======== ================================ ================================ ======================= ========
Id    Severity Failing case                     Fix                              Covered by              Status
===== ======== ================================ ================================ ======================= ========
DR-1  serious  A 544-line field's ninth CTU row Picture height register. In a    ``partial``, ``stalls`` passed
               has 32 coded lines, so a 64x64   partial row the CTU split is
               or lower 32x32 result could be   forced, the lower blocks are
               emitted with costs summed over   absent from all sums and marked
               padding                          absent, and ``cur_`` carries 128
                                                beats per CTU
DR-2  serious  A candidate of (+40, 0) reads 8  Window test on every candidate;  ``pan``                 passed
               pixels past the window and the   one outside keeps its list place
               ring returns wrapped pixels      but is never scored or made the
                                                centre
DR-3  moderate Refills hidden behind the search Reads enable the searched       ``workload``            measured
               need the loader to write one     field's four banks; the loader  (``ctu_cycles`` over a
               field while another is read      enables the one bank it writes; CTU row start)
                                                each macro has its own address
DR-4  moderate Current-CTU buffers east of the  Both buffers in the west tiers, Placement run, layout   pending
               array send every ``cur_`` beat   the aligner in the west channel picture, floorplan
               across the die and back                                          check
DR-5  serious  ``rst_n`` in mid-CTU with        ``*_first`` header beats with a ``core_reset``          pending
               sources that keep streaming:     picture tag; after a core reset
               beat 101 is taken as beat 0      streams discard to the next
                                                matching header
DR-6  serious  A picture start between two      Commit bit, two shadow sets,    ``registers``,          pending
               configuration writes mixes two   picture counter; ``aresetn``    ``axi_reset``
               services' settings               clears the commit bit
DR-7  moderate A short ``rst_n`` after an odd   The ``clk`` domain stays in     ``sensor``              pending
               number of readouts reports a     reset until the sensor side's
               stale readout; a second request  reset is synchronized back; a
               cancels the first toggle         request while busy is refused
DR-8  moderate ICG test enable held at 1 in the Flow SDC leaves ``scan_en`` and ``shift`` timing at the  pending
               flow SDC leaves shift paths      ``test_mode`` free; sign-off    fast corner, scan shift
               without hold repair; the sensor  holds them; ``test_mode``       simulation, ``sensor``
               would see a 10 ns clock          closes the sensor clock gate
DR-9  moderate A one-``aclk`` strobe is seen on Events cross as toggles made    ``sensor``,             pending
               two ``clk`` edges; ``aclk``      into one-cycle pulses; counters ``counters``
               counters miss one-cycle events   live in ``clk``
DR-10 moderate The window needs ``LANES`` + 15  Window of ``LANES`` + 15        Lint and elaboration at pending
               pixels; offset tables were wrong pixels, offsets from            ``LANES`` 8, 9, 24 and
               for odd lane counts              -floor(``LANES``/2)             the model's offset table
DR-11 serious  M7 straps only over the array    M7 straps over the whole core,  IR run of the first     pending
               leave the macro tiers fed        densest over the tiers          full pass, per rail
               sideways along M6 (9% drop)
DR-12 serious  The sensor on the shared mesh in Own M6 and M7 straps and M8/M9  Project IR script at    pending
               the hot array drops 2.3 to 2.9%  branches to the nearest bumps,  the sensor supply pins
               against 1%                       sized for 0.5%
DR-13 moderate About 690 east-west wires in     Only the east groups' 256 read  Global route congestion pending
               line with the sensor, where only bits cross its band; loader     map around the sensor
               M6 crosses it                    writes use the south strip
===== ======== ================================ ================================ ======================= ========

2 Second reading
================

The cases below were found by reading the plan. Each is settled in the
interface document or the specification, and covered as shown.

===== ======== ================================ ================================ ======================= ========
Id    Severity Failing case                     Fix                              Covered by              Status
===== ======== ================================ ================================ ======================= ========
SR-1  serious  One shadow set serves the last   A load set for the streams and  ``registers``,          pending
               CTU of picture N and the         temporal scaling, a search set  ``workload`` (tb 1 and
               prefetch for N+1, so either the  for search and results, copied  2 in turn)
               tag and lambda or the temporal   after the old picture's last
               scaling is wrong                 decision
SR-2  serious  After ``rst_n`` alone the input  Header beats carry the picture  ``core_reset`` (b)      pending
               streams restart on different     tag; each stream discards until
               pictures and stay misaligned     its tag matches the set taken
SR-3  serious  After ``rst_n`` alone the result Bit 63 marks a header in every  ``core_reset`` (c)      pending
               receiver cannot tell a header    result beat; a header ends any
               from motion                      unfinished CTU
SR-4  serious  Resetting one of ``aclk`` and    While either domain is in reset ``axi_reset``,          pending
               ``clk`` alone creates or loses   the ``clk`` copy follows the    ``core_reset``
               toggle events                    toggle and no pulse is made;
                                                AXI ready is low while the
                                                ``clk`` domain is in reset
SR-5  moderate No ``clk`` to ``aclk`` arrival   At most 10 ps at the ports, an  Sign-off timing in      pending
               difference is stated, so chip    integration requirement, added  ``func`` at both
               skew breaks hold between them    to their inter-clock            corners
                                                uncertainty
SR-6  serious  Asynchronous reset assertion     Reset synchronizers assert      Sign-off crossings,     pending
               reaches synchronous-reset flops  through two plain flops after   ``axi_reset``
               inside their setup window        the asynchronous stages
===== ======== ================================ ================================ ======================= ========
