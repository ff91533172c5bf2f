..
   ==========================================================================
   interface.rst
   Ports, stream formats and registers of Ashcroft-MDU
   ==========================================================================

=========================
Ashcroft-MDU interface
=========================

Ashcroft-MDU is the integer-pel motion decision unit of a field-coded 1080i
HEVC encoder. This document gives everything that is seen at its ports and
registers. The algorithm behind the result beats is in the specification,
section 3. It describes release 1.2, and section 6 gives what differs from
release 1.1.

1 Ports
=======

1.1 Clocks, resets and test
---------------------------

The following table lists the clock, reset and test ports. All enter on the
south edge.

============== ===== ===== ==================================================
Port           Dir   Width Description
============== ===== ===== ==================================================
``clk``        in    1     Core clock, 941 ps
``aclk``       in    1     AXI4-Lite clock, 1,882 ps, rising edge on every
                           other ``clk`` rising edge
``sensor_clk`` in    1     Thermal sensor clock, 20 ns, asynchronous
``rst_n``      in    1     Core and sensor interface reset, active low,
                           asynchronous assertion
``aresetn``    in    1     AXI4-Lite domain reset, active low, asynchronous
                           assertion
``scan_en``    in    1     Scan shift enable, also the clock gate test enable
``test_mode``  in    1     Test mode: reset bypass, sensor clock stopped
``scan_in``    in    16    Scan chain inputs
``scan_out``   out   16    Scan chain outputs
============== ===== ===== ==================================================

1.2 Data ports
--------------

The data ports are listed below with their clock and edge. Every data port is
registered at the boundary, except ``*_ready`` outputs, which come from a
register and one gate level.

=================== ===== ===== ======= ===== ==============================
Port                Dir   Width Clock   Edge  Description
=================== ===== ===== ======= ===== ==============================
``ref_valid``       in    1     clk     west  Reference beat offered
``ref_ready``       out   1     clk     west  Reference beat accepted
``ref_first``       in    1     clk     west  Picture header beat
``ref_data``        in    128   clk     west  Reference pixels or header
``cur_valid``       in    1     clk     west  Current-CTU beat offered
``cur_ready``       out   1     clk     west  Current-CTU beat accepted
``cur_first``       in    1     clk     west  Picture header beat
``cur_data``        in    128   clk     west  Current pixels or header
``col_valid``       in    1     clk     north Collocated beat offered
``col_ready``       out   1     clk     north Collocated beat accepted
``col_first``       in    1     clk     north Picture header beat
``col_data``        in    64    clk     north Collocated motion or header
``res_valid``       out   1     clk     east  Result beat offered
``res_ready``       in    1     clk     east  Result beat accepted
``res_data``        out   64    clk     east  Result beat
``thermal_alert``   out   1     clk     north Registered level to the chip
                                              power manager
``s_axi_awvalid``   in    1     aclk    south AXI4-Lite write address
``s_axi_awready``   out   1     aclk    south
``s_axi_awaddr``    in    12    aclk    south
``s_axi_awprot``    in    3     aclk    south Ignored
``s_axi_wvalid``    in    1     aclk    south AXI4-Lite write data
``s_axi_wready``    out   1     aclk    south
``s_axi_wdata``     in    32    aclk    south
``s_axi_wstrb``     in    4     aclk    south
``s_axi_bvalid``    out   1     aclk    south AXI4-Lite write response
``s_axi_bready``    in    1     aclk    south
``s_axi_bresp``     out   2     aclk    south
``s_axi_arvalid``   in    1     aclk    south AXI4-Lite read address
``s_axi_arready``   out   1     aclk    south
``s_axi_araddr``    in    12    aclk    south
``s_axi_arprot``    in    3     aclk    south Ignored
``s_axi_rvalid``    out   1     aclk    south AXI4-Lite read data
``s_axi_rready``    in    1     aclk    south
``s_axi_rdata``     out   32    aclk    south
``s_axi_rresp``     out   2     aclk    south
=================== ===== ===== ======= ===== ==============================

A beat transfers on a rising ``clk`` edge at which both ``*_valid`` and
``*_ready`` are high. A source must hold a beat until it is accepted.
``*_ready`` may depend on nothing but the unit's own state, and ``res_valid``
never waits for ``res_ready``.

1.3 Port timing
---------------

The external delays below count from the mean clock arrival at the port
registers. The minimum external delay is 0 ps on every interface. Inputs are
driven by a BUFx2 of the LVT library and outputs see 5 fF.

===================== ======= ================= ==========================
Interface             Clock   External delay    Note
===================== ======= ================= ==========================
``ref_*``             clk     420 ps in and out
``cur_*``             clk     375 ps in and out
``col_*``             clk     470 ps in and out
``res_*``             clk     420 ps in and out
``s_axi_*``           aclk    940 ps in and out of the 1,882 ps period
``thermal_alert``     clk     at most 1,882 ps  Level, no hold check
===================== ======= ================= ==========================

The chip must deliver ``clk`` and ``aclk`` to the ports from one source,
within the arrival window that the integration notes, section 4.1, give for
the transitions at the two ports. The block's timing adds 10 ps to the
uncertainty of every path between the two clocks.

2 Streams
=========

2.1 Picture header beats
------------------------

Each input stream opens a picture with one header beat, flagged by
``*_first``. A header carries no pixels or motion. Every other beat has
``*_first`` low. The header format is the same on all three streams.

======== ============================================================
Bits     Field
======== ============================================================
[7:0]    Picture tag. Must equal ``PIC_TAG`` of the committed set
others   Zero, not checked
======== ============================================================

A stream's picture ends after its last data beat (counted from the picture
geometry of section 2.2 to 2.4), and the stream then waits for a header. A
header is accepted only after a picture start (section 5.1) has taken a
committed set. When no set has been taken for the stream's next picture,
``*_ready`` stays low at the header. When the header's tag differs from the
tag of the set taken, the header and every beat up to the next header are
accepted and discarded. A data beat offered while the stream waits for a
header is accepted and discarded.

After ``rst_n`` every stream waits for a header. Every picture that started
before the reset is lost, whether or not its headers were accepted, and the
unit goes on with the picture that software commits next. Its tag must
differ from those of the lost pictures, so that a source that was not reset
cannot leave the unit misaligned.

2.2 Reference stream
--------------------

The reference stream fills the windows of the four reference field slots
``f`` = 0 to 3, one 128x128 window each. For the CTU at column ``cx`` and row
``cy``, a window covers reference pixels ``x`` = 64*``cx`` - 32 to
64*``cx`` + 95 and ``y`` = 64*``cy`` - 32 to 64*``cy`` + 95. The source pads
pixels outside the picture. Each beat carries 16 horizontally adjacent pixels
of one row, pixel ``i`` in bits [8*``i``+7:8*``i``], as the 8 MSBs of the
10-bit samples.

Beats come in CTU order (raster, row by row). For the first CTU of every CTU
row the stream carries the whole windows, and for every other CTU only the 64
new columns of each window:

================ ======================================= ==================
CTU              Beat order (outer to inner)             Beats
================ ======================================= ==================
``cx`` = 0       field 0 to 3, column word ``k`` 0 to 7, 4,096
                 window row ``r`` 0 to 127
``cx`` > 0       field 0 to 3, column word ``k`` 4 to 7, 2,048
                 window row ``r`` 0 to 127
================ ======================================= ==================

Beat (``f``, ``k``, ``r``) holds pixels ``x`` = 64*``cx`` - 32 + 16*``k`` to
+15 of window row ``y`` = 64*``cy`` - 32 + ``r``. The unit accepts a field's
beats for the next CTU once that field's search for the present CTU has
ended, so ``ref_ready`` falls while a field is still being read.

2.3 Current-CTU stream
----------------------

The current-CTU stream carries each CTU in raster order, 4 beats a row,
beat (``r``, ``c``) holding pixels ``x`` = 64*``cx`` + 16*``c`` to +15 of row
``y`` = 64*``cy`` + ``r``. A CTU has 256 beats, or 128 (rows 0 to 31) in the
last CTU row when it is partial.

2.4 Collocated stream
---------------------

The collocated stream carries one beat per CTU, in CTU order, with the motion
of the collocated block.

======== ======================================================
Bits     Field
======== ======================================================
[15:0]   ``mvx``, signed, integer pixels
[31:16]  ``mvy``, signed, integer pixels
[55:48]  ``td``, signed POC distance of the collocated block to
         its own reference
[63]     Available. 0 gives no temporal candidate
others   Zero, not checked
======== ======================================================

A beat with bit 63 set and ``td`` = 0 gives no temporal candidate.

2.5 Result stream
-----------------

Every CTU gives 22 result beats in a fixed order: a header, then one beat for
each of the 21 partitions. Bit 63 is 1 in a header and 0 in every other beat,
so a receiver finds CTU boundaries without counting. A header ends any CTU
whose beats were cut short by ``rst_n``.

The header beat has the following fields.

======== =======================================================
Bits     Field
======== =======================================================
[63]     1
[55:48]  Picture tag of the CTU's picture
[47:40]  CTU column ``cx``
[39:32]  CTU row ``cy``
[31]     ``split64``: the CTU is split into four 32x32 blocks
[30:27]  ``split32[3:0]``: 32x32 block ``q`` is split into 16x16,
         as decided even when the CTU is not split, 0 when absent
[26:24]  Index of the search centre in the merge list
[23:21]  Number of entries in the merge list (4 or 5)
[20:16]  Scored mask: bit ``i`` is 1 when entry ``i`` passed the
         window test
others   Zero
======== =======================================================

The partition beats follow in partition order: 64x64 (partition 0), the four
32x32 blocks in Z order (partitions 1 to 4), the sixteen 16x16 blocks in Z
order (partitions 5 to 20). Block ``z`` of a Z order has column
{``z``\ [2], ``z``\ [0]} and row {``z``\ [3], ``z``\ [1]}.

======== =======================================================
Bits     Field
======== =======================================================
[63]     0
[62:58]  Partition, 0 to 20
[57]     Absent: the block lies below a partial last CTU row
[56]     Chosen: the block is part of the final partitioning
[55]     Merge: the best vector was a merge candidate
[54:52]  Merge index of that candidate, else 0
[51:50]  Reference field slot
[49:42]  ``mvx``, signed
[41:34]  ``mvy``, signed
[20:0]   Best cost
others   Zero
======== =======================================================

An absent partition's beat carries only its partition number and the absent
bit. A CTU's beats leave in one burst unless ``res_ready`` is low. They are
held in a result buffer of one CTU while the next CTU is searched, and a
CTU's decision waits until the buffer has drained the CTU before it.

3 Registers
===========

3.1 Register map
----------------

The AXI4-Lite slave decodes ``s_axi_awaddr`` and ``s_axi_araddr`` bits [11:2].
The following table gives the register map. Configuration registers live in
the ``aclk`` domain. Status and counters live in the ``clk`` domain and are
read over the synchronous paths between the two clocks.

======= ======================== ====== ============= =====================
Offset  Name                     Access Reset         Domain
======= ======================== ====== ============= =====================
0x000   ``ID``                   RO     0x4D44_01\ LL constant
0x004   ``COMMIT``               RW1S   0             aclk
0x008   ``PIC_SIZE``             RW     0x0220_001E   aclk
0x00C   ``PIC_TAG``              RW     0             aclk
0x010   ``LAMBDA``               RW     0x10          aclk
0x014   ``SEARCH_ROWS``          RW     24            aclk
0x018   ``TEMPORAL_DIST``        RW     0x01          aclk
0x020   ``STATUS``               RO/W1C 0             clk
0x024   ``PICTURES``             RO     0             clk
0x028   ``CTUS``                 RO     0             clk
0x02C   ``RESULT_STALLS``        RO     0             clk
0x030   ``MERGE_LOOP_MAX``       RO     0             clk
0x034   ``COUNTER_CLEAR``        WO     n/a           event
0x040   ``SENSOR_CONTROL``       RW     0             aclk
0x044   ``SENSOR_REQUEST``       WO     n/a           event
0x048   ``SENSOR_THRESHOLD``     RW     0xFFF         aclk
0x04C   ``SENSOR_RESULT``        RO     0             clk
0x050   ``SENSOR_READOUTS``      RO     0             clk
======= ======================== ====== ============= =====================

``LL`` in ``ID`` is ``LANES`` in hexadecimal (0x10 at 16 lanes). Any other
offset answers SLVERR and reads 0. A write to a read-only register is
ignored and answered OKAY. A read of a write-only register returns 0 and is
answered OKAY. ``s_axi_wstrb`` is ignored, so every write is of the whole
register.

3.2 Fields
----------

The fields of each register are listed below. Bits not listed read 0.

===================== ========= ==============================================
Register              Bits      Field
===================== ========= ==============================================
``COMMIT``            [0]       Commit. Writing 1 sets it, writing 0 does
                                nothing. Cleared at each picture start and by
                                ``aresetn``
``PIC_SIZE``          [4:0]     Width in CTUs, 1 to 30 (reset 30)
``PIC_SIZE``          [25:16]   Height in lines, a multiple of 32 from 32 to
                                576 (reset 544)
``PIC_TAG``           [7:0]     Tag carried by the picture's header beats
``LAMBDA``            [7:0]     Rate weight
``SEARCH_ROWS``       [4:0]     Vertical offsets per field, 1 to 24
``TEMPORAL_DIST``     [7:0]     Signed POC distance from the current field to
                                reference field slot 0
``STATUS``            [0]       Busy: from a picture start until the
                                picture's last result beat has been accepted
``STATUS``            [1]       Waiting: a source offers a header beat that
                                is held because no set has been taken for its
                                stream's next picture
``STATUS``            [8]       Sensor request refused (sticky, W1C)
``STATUS``            [16]      Copy of ``thermal_alert``
``PICTURES``          [31:0]    Pictures started since ``rst_n``
``CTUS``              [31:0]    CTUs whose header beat was accepted since
                                ``rst_n``
``RESULT_STALLS``     [31:0]    Cycles with ``res_valid`` high and
                                ``res_ready`` low
``MERGE_LOOP_MAX``    [7:0]     Longest merge loop in cycles (section 3.7 of
                                the specification)
``COUNTER_CLEAR``     [0]       Writing 1 clears ``RESULT_STALLS`` and
                                ``MERGE_LOOP_MAX``
``SENSOR_CONTROL``    [3:0]     Sensor mode, passed to the sensor's ``mode``
``SENSOR_CONTROL``    [4]       Alert enable
``SENSOR_CONTROL``    [31:16]   Sampling interval in units of 256 ``clk``
                                cycles, 0 for none
``SENSOR_REQUEST``    [0]       Writing 1 requests one readout
``SENSOR_THRESHOLD``  [11:0]    Alert set level
``SENSOR_THRESHOLD``  [27:16]   Alert hysteresis width, from release 1.2
                                (reset 0)
``SENSOR_RESULT``     [11:0]    Last readout
``SENSOR_RESULT``     [16]      Valid: a readout has completed since ``rst_n``
``SENSOR_RESULT``     [17]      Busy: a readout is in flight
``SENSOR_READOUTS``   [31:0]    Readouts completed since ``rst_n``
===================== ========= ==============================================

A write to ``PIC_SIZE``, ``PIC_TAG``, ``LAMBDA``, ``SEARCH_ROWS`` or
``TEMPORAL_DIST`` while ``COMMIT`` is 1 is refused with SLVERR and changes
nothing. So is a write of a value out of its stated range. Only the fields
are checked, and the other bits of the word are ignored (0x25 written to
``SEARCH_ROWS`` is taken as 5). Writing 1 to ``COMMIT`` while it is already
1 is answered OKAY and changes nothing.

3.3 Access rules
----------------

The slave takes one write and one read at a time. It raises
``s_axi_awready`` and ``s_axi_wready`` together, in the cycle after both
``s_axi_awvalid`` and ``s_axi_wvalid`` are high with no response pending,
for one cycle. ``s_axi_arready`` rises in the cycle after ``s_axi_arvalid``
with no read data pending, for one cycle. A response follows in the next
cycle and is held until taken.

Every ``s_axi_*ready`` output is low and no response is offered from the
second ``aclk`` edge after ``aresetn`` falls, or from the first ``aclk`` edge
after the second ``clk`` edge after ``rst_n`` falls, until both synchronized
releases have been seen. The delay is that of the two plain flops through
which a reset's assertion reaches the logic (specification, section 6.2).

After ``aresetn``, which also resets the master, no transfer begun before
the reset is answered. After ``rst_n`` alone the master keeps its valid, and
after the release the slave answers every transfer still offered and every
accepted transfer whose response was not taken. An accepted write takes
effect (section 5.3).

4 Thermal sensor readout
========================

A readout starts on a write of 1 to ``SENSOR_REQUEST`` or when the sampling
interval expires. The interval counter restarts at each readout start and is
held at 0 while the interval is 0. A request while a readout is in flight is
refused, sets ``STATUS``\ [8], and does not disturb the readout. An interval
that expires while a readout is in flight starts the next readout when that
one completes, and does not set ``STATUS``\ [8]. Each completed readout
updates ``SENSOR_RESULT``, adds one to ``SENSOR_READOUTS`` and updates
``thermal_alert``:

* With the alert enabled, ``thermal_alert`` becomes 1 when the result
  exceeds the set level, becomes 0 when the result is at or below the clear
  level, and keeps its value otherwise (section 4.1).
* With the alert disabled, ``thermal_alert`` is 0.
* It is 0 during and after ``rst_n`` until the first readout that completes
  with the alert enabled.

Between readouts ``thermal_alert`` keeps its value while the alert stays
enabled. Clearing ``SENSOR_CONTROL``\ [4] makes it 0 at the next ``clk``
edge, and after the alert is enabled again a readout sets it only when the
result exceeds the set level.

A readout takes the sensor's conversion time plus at most four
``sensor_clk`` periods and four ``clk`` cycles for the crossings. In test
mode the sensor's clock is stopped and its ``start`` input is low.

The sensor has no reset and may still be converting for a readout that
started before ``rst_n``. At the first ``sensor_clk`` edge after its reset,
the sensor interface therefore raises ``start``, which an idle sensor takes
and a converting one ignores, and it drops the ``done`` that follows. A
readout that starts before that ``done`` waits for it, so the first readout
after ``rst_n``, on request or by the interval, takes up to one more
conversion time, at most twice the conversion time plus four ``sensor_clk``
periods and four ``clk`` cycles. Each ``rst_n`` thus costs one conversion
that no readout counts, and the readout then converts in its own mode.

4.1 Alert levels
----------------

The set level is ``SENSOR_THRESHOLD``\ [11:0]. The clear level is the set
level minus the hysteresis width ``SENSOR_THRESHOLD``\ [27:16], and 0 where
the width is equal to or greater than the set level. The table below gives
the levels at the limits of the encoding.

=================== ============= ============= ==============================
Set level, width    Clear level   Alert set by  Alert cleared by
=================== ============= ============= ==============================
S, 0                S             result > S    result <= S
S, W with W < S     S - W         result > S    result <= S - W
S, W with W >= S    0             result > S    result of 0
0xFFF, any          0xFFF - W     never         result <= 0xFFF - W (or 0)
=================== ============= ============= ==============================

A width of 0 gives the single level of release 1.1, so the reset value
(set level 0xFFF, width 0) and every write with bits [27:16] at 0 behave
exactly as in release 1.1. Release 1.1 reads bits [27:16] as 0 and ignores
them on a write.

A readout decides the alert with the levels that ``SENSOR_THRESHOLD`` and
the enable that ``SENSOR_CONTROL``\ [4] hold in the ``clk`` cycle in which
it completes. A write whose response has been
given before then applies to that readout. Both levels come from one write,
so a readout never sees the set level of one write with the width of
another.

5 Ordering and simultaneous events
==================================

5.1 Commit and picture start
----------------------------

Software writes a picture's configuration (``PIC_SIZE``, ``PIC_TAG``,
``LAMBDA``, ``SEARCH_ROWS``, ``TEMPORAL_DIST``) and then writes 1 to
``COMMIT``. A picture start takes the committed set into the load shadow
set, adds one to ``PICTURES`` and clears ``COMMIT``. It happens at the first
``clk`` edge at which ``COMMIT`` is 1, every input stream has finished its
previous picture (or waits after reset), and the previous load set has been
taken for search. The load set serves the streams, the merge candidates and
temporal scaling of the new picture. It is copied into the search set when
the previous picture's last CTU has made its decision, so that the last CTU
of one picture and the first of the next each use their own picture's
settings.

5.2 Simultaneous requests
-------------------------

The outcome of every pair of requests that can meet on one register or
resource is given below.

=============================================== =============================
Case                                            Outcome
=============================================== =============================
AXI read and write of one register accepted in  The read returns the value
the same cycle                                  before the write
Write of 1 to a sticky ``STATUS`` bit in the    The bit stays set
cycle that hardware sets it
``COUNTER_CLEAR`` in the cycle that a counter   The counter reads 0 after
would count                                     the clear
Write to ``COMMIT`` in the cycle of a picture   The picture takes the set
start                                           committed before, ``COMMIT``
                                                is 0 afterwards and the write
                                                is answered OKAY. A write of
                                                configuration in that cycle
                                                is refused with SLVERR
``SENSOR_REQUEST`` while a readout is in flight Refused, ``STATUS``\ [8] set
Write to ``SENSOR_THRESHOLD`` while a readout   The readout takes the levels
is in flight                                    held when it completes
                                                (section 4.1)
``SENSOR_REQUEST`` in the cycle that the        The interval's readout
interval expires                                starts, and the request is
                                                refused
Header beats of two streams in one cycle        Order is free: each stream
                                                is checked alone
=============================================== =============================

5.3 Resets
----------

Each reset acts on its own domain only. The table below states what a reset
of one domain alone does.

============ ==================================================================
Reset        Effect
============ ==================================================================
``rst_n``    Clears the ``clk`` domain and the sensor interface: streams wait
             for headers, windows and buffers are invalid, the result FIFO is
             emptied, status and counters are 0. The configuration registers
             and ``COMMIT`` keep their values. The stream ``*_ready`` outputs,
             ``res_valid`` and ``thermal_alert`` are low from the third ``clk``
             edge after ``rst_n`` falls, and the ``s_axi_*`` readies and
             responses from the edge that section 3.3 gives. Every ``*_ready``,
             ``res_valid`` and ``s_axi_*ready`` stays low until the release has
             reached both halves of the sensor interface
``aresetn``  Clears the configuration registers and ``COMMIT`` to their reset
             values and ends any AXI4-Lite transfer. A picture in flight
             finishes with its shadow sets. No event is created or lost in
             the ``clk`` domain
============ ==================================================================

An event from ``aclk`` to ``clk`` (``SENSOR_REQUEST``, ``COUNTER_CLEAR`` and
``STATUS`` clears) crosses as a toggle that ``clk`` turns into a one-cycle
pulse. While either domain is in reset, the ``clk`` copy follows the toggle
and no pulse is made. A write accepted before a reset takes effect, and no
write is accepted during one.

6 Changes from earlier releases
===============================

6.1 Release 1.2
---------------

Release 1.2 adds the alert's hysteresis width in ``SENSOR_THRESHOLD``\
[27:16] (sections 3.2 and 4.1). In release 1.1 ``thermal_alert`` followed
each readout against one level, so a temperature that stays near the level
could set and clear it on alternate readouts. Release 1.2 behaves as
release 1.1 while the width is 0, which is its reset value. No other
register, port or timing changes, and ``ID`` is unchanged. Software that
needs the width can find it by writing a width and reading it back.

6.2 Release 1.3
---------------

Release 1.3 changes two behaviours of release 1.2. After ``rst_n`` the
sensor interface awaits one conversion before it serves a readout (section
4), where release 1.2 could complete the first readout after a short
``rst_n`` with a conversion that had started before the reset, in the mode
set then. ``MERGE_LOOP_MAX`` holds the loop into every CTU but the first of
a picture (specification, section 3.7), where release 1.2 counted only the
loops into a CTU with a left neighbour and read 0 after a picture one CTU
wide. No register, port or port timing changes, and ``ID`` is unchanged.
