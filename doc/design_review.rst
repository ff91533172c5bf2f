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

.. list-table::
   :header-rows: 1

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - DR-1
     - serious
     - A 544-line field's ninth CTU row has 32 coded lines, so a 64x64 or lower 32x32 result could be emitted with costs summed over padding
     - Picture height register. In a partial row the CTU split is forced, the lower blocks are absent from all sums and marked absent, and ``cur_`` carries 128 beats per CTU
     - ``partial``, ``stalls``
     - passed
   * - DR-2
     - serious
     - A candidate of (+40, 0) reads 8 pixels past the window and the ring returns wrapped pixels
     - Window test on every candidate; one outside keeps its list place but is never scored or made the centre
     - ``pan``
     - passed
   * - DR-3
     - moderate
     - Refills hidden behind the search need the loader to write one field while another is read
     - Reads enable the searched       ` field's four banks; the loader  ( enables the one bank it writes; C each macro has its own address
     - `workload``            m ``ctu_cycles`` over a TU row start)
     - easured
   * - DR-4
     - moderate
     - Current-CTU buffers east of the array send every ``cur_`` beat across the die and back
     - Both buffers in the west tiers, P the aligner in the west channel p c
     - lacement run, layout   p icture, floorplan heck
     - ending
   * - DR-5
     - serious
     - ``rst_n`` in mid-CTU with sources that keep streaming: beat 101 is taken as beat 0
     - ``*_first`` header beats with a ` picture tag; after a core reset streams discard to the next matching header
     - `core_reset``          p
     - ending
   * - DR-6
     - serious
     - A picture start between two configuration writes mixes two services' settings
     - Commit bit, two shadow sets,    ` picture counter; ``aresetn``    ` clears the commit bit
     - `registers``,          p `axi_reset``
     - ending
   * - DR-7
     - moderate
     - A short ``rst_n`` after an odd number of readouts reports a stale readout; a second request cancels the first toggle
     - The ``clk`` domain stays in     ` reset until the sensor side's reset is synchronized back; a request while busy is refused
     - `sensor``              p
     - ending
   * - DR-8
     - moderate
     - ICG test enable held at 1 in the flow SDC leaves shift paths without hold repair; the sensor would see a 10 ns clock
     - Flow SDC leaves ``scan_en`` and ` ``test_mode`` free; sign-off    f holds them; ``test_mode``       s closes the sensor clock gate
     - `shift`` timing at the ast corner, scan shift imulation, ``sensor``
     - pending
   * - DR-9
     - moderate
     - A one-``aclk`` strobe is seen on two ``clk`` edges; ``aclk`` counters miss one-cycle events
     - Events cross as toggles made    ` into one-cycle pulses; counters ` live in ``clk``
     - `sensor``,             p `counters``
     - ending
   * - DR-10
     - moderate
     - The window needs ``LANES`` + 15 pixels; offset tables were wrong for odd lane counts
     - Window of ``LANES`` + 15        L pixels, offsets from            ` -floor(``LANES``/2)             t
     - int and elaboration at p `LANES`` 8, 9, 24 and he model's offset table
     - ending
   * - DR-11
     - serious
     - M7 straps only over the array leave the macro tiers fed sideways along M6 (9% drop)
     - M7 straps over the whole core,  I densest over the tiers          f
     - R run of the first     p ull pass, per rail
     - ending
   * - DR-12
     - serious
     - The sensor on the shared mesh in the hot array drops 2.3 to 2.9% against 1%
     - Own M6 and M7 straps and M8/M9  P branches to the nearest bumps,  t sized for 0.5%
     - roject IR script at    p he sensor supply pins
     - ending
   * - DR-13
     - moderate
     - About 690 east-west wires in line with the sensor, where only M6 crosses it
     - Only the east groups' 256 read  G bits cross its band; loader     m writes use the south strip
     - lobal route congestion p ap around the sensor
     - ending

2 Second reading
================

The cases below were found by reading the plan. Each is settled in the
interface document or the specification, and covered as shown.

.. list-table::
   :header-rows: 1

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - SR-1
     - serious
     - One shadow set serves the last CTU of picture N and the prefetch for N+1, so either the tag and lambda or the temporal scaling is wrong
     - A load set for the streams and  ` temporal scaling, a search set  ` for search and results, copied  2 after the old picture's last decision
     - `registers``,          p `workload`` (tb 1 and in turn)
     - ending
   * - SR-2
     - serious
     - After ``rst_n`` alone the input streams restart on different pictures and stay misaligned
     - Header beats carry the picture  ` tag; each stream discards until its tag matches the set taken
     - `core_reset`` (b)      p
     - ending
   * - SR-3
     - serious
     - After ``rst_n`` alone the result receiver cannot tell a header from motion
     - Bit 63 marks a header in every  ` result beat; a header ends any unfinished CTU
     - `core_reset`` (c)      p
     - ending
   * - SR-4
     - serious
     - Resetting one of ``aclk`` and ``clk`` alone creates or loses toggle events
     - While either domain is in reset ` the ``clk`` copy follows the    ` toggle and no pulse is made; AXI ready is low while the ``clk`` domain is in reset
     - `axi_reset``,          p `core_reset``
     - ending
   * - SR-5
     - moderate
     - No ``clk`` to ``aclk`` arrival difference is stated, so chip skew breaks hold between them
     - At most 10 ps at the ports, an  S integration requirement, added  ` to their inter-clock            c uncertainty
     - ign-off timing in      p `func`` at both orners
     - ending
   * - SR-6
     - serious
     - Asynchronous reset assertion reaches synchronous-reset flops inside their setup window
     - Reset synchronizers assert      S through two plain flops after   ` the asynchronous stages
     - ign-off crossings,     p `axi_reset``
     - ending
