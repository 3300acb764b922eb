.. ============================================================================
.. interface.rst : Bebhionn-IQE ports, registers and behaviour
.. ============================================================================

======================
Bebhionn-IQE interface
======================

1 Ports
=======

The block ``iqe`` has three parameters, ``LANES`` (default 1, the built
size), ``REVISION`` (default 1, the metal revision that ``ID`` reads) and
``HISTORY_MACROS`` (default 3, and 1 at the cost-down derivative
``iqe_h1``), and the ports below. The AXI4-Lite slave has no protection
inputs, which the protocol allows.

.. list-table::
   :header-rows: 1
   :widths: 20 8 8 12 52

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 941 ps.
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low.
   * - ``axi_clk``
     - in
     - 1
     -
     - AXI clock, 1,882 ps, rising edges on every other ``clk`` rising edge.
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - AXI reset, active low.
   * - ``sym_valid``
     - in
     - 1
     - ``clk``
     - Beat valid.
   * - ``sym_first``
     - in
     - 1
     - ``clk``
     - First beat of a burst, qualified by ``sym_valid``.
   * - ``sym_data``
     - in
     - 128
     - ``clk``
     - Four symbol times of both polarizations (section 2.1).
   * - ``corr_strobe``
     - out
     - 1
     - ``clk``
     - High for one cycle when ``corr_data`` takes a new matrix.
   * - ``corr_data``
     - out
     - 128
     - ``clk``
     - Receive correction matrices of both polarizations (section 2.2).
   * - ``s_axi_awaddr``
     - in
     - 12
     - ``axi_clk``
     - Write address, bytes.
   * - ``s_axi_awvalid``, ``s_axi_awready``
     - in, out
     - 1, 1
     - ``axi_clk``
     - Write address handshake.
   * - ``s_axi_wdata``
     - in
     - 32
     - ``axi_clk``
     - Write data.
   * - ``s_axi_wstrb``
     - in
     - 4
     - ``axi_clk``
     - Byte strobes. Only 0xF is accepted.
   * - ``s_axi_wvalid``, ``s_axi_wready``
     - in, out
     - 1, 1
     - ``axi_clk``
     - Write data handshake.
   * - ``s_axi_bresp``
     - out
     - 2
     - ``axi_clk``
     - Write response, 00 OKAY or 10 SLVERR.
   * - ``s_axi_bvalid``, ``s_axi_bready``
     - out, in
     - 1, 1
     - ``axi_clk``
     - Write response handshake.
   * - ``s_axi_araddr``
     - in
     - 12
     - ``axi_clk``
     - Read address, bytes.
   * - ``s_axi_arvalid``, ``s_axi_arready``
     - in, out
     - 1, 1
     - ``axi_clk``
     - Read address handshake.
   * - ``s_axi_rdata``
     - out
     - 32
     - ``axi_clk``
     - Read data.
   * - ``s_axi_rresp``
     - out
     - 2
     - ``axi_clk``
     - Read response, 00 OKAY or 10 SLVERR.
   * - ``s_axi_rvalid``, ``s_axi_rready``
     - out, in
     - 1, 1
     - ``axi_clk``
     - Read data handshake.
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, also the SE pin of every clock gate.
   * - ``scan_mode``
     - in
     - 1
     -
     - Test mode, bypasses the reset synchronizers.
   * - ``scan_in``
     - in
     - 16
     -
     - Scan chain inputs.
   * - ``scan_out``
     - out
     - 16
     -
     - Scan chain outputs.

In functional use ``scan_en`` and ``scan_mode`` are held at 0. In the RTL
``scan_in`` is unconnected and ``scan_out`` is 0, because the chains are
stitched in layout.

2 Equalizer interface
=====================

2.1 Symbol tap
--------------

``sym_data`` carries equalized symbols taken ahead of the receive
correction. Each matrix on ``corr_data`` is therefore a complete correction
that replaces the previous one. A tap behind the correction would close a
loop around the estimator, in which the estimate oscillates at k = 0 and
settles at half the imbalance at k = 6.

A beat holds symbol slot s (0 to 3, slot 0 earliest) of polarization p
(X = 0, Y = 1) at ``sym_data[32s+16p +: 16]``, with I in bits [15:8] and Q in
bits [7:0] of the field, both 8-bit two's complement. The tap level has an
upper limit, given in the solver chapter of the specification (section 2.2),
which ``SCALE2`` and ``SCALE4`` cannot raise. The fields are placed as
follows.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Slot
     - X
     - Y
     - Symbol time in the beat
   * - 0
     - ``sym_data[15:0]``
     - ``sym_data[31:16]``
     - first
   * - 1
     - ``sym_data[47:32]``
     - ``sym_data[63:48]``
     - second
   * - 2
     - ``sym_data[79:64]``
     - ``sym_data[95:80]``
     - third
   * - 3
     - ``sym_data[111:96]``
     - ``sym_data[127:112]``
     - fourth

2.2 Correction bus
------------------

Entry e of polarization p is ``corr_data[32e+16p +: 16]`` in Q2.14. The
corrected symbol is [I', Q'] = [[m00, m01], [m10, m11]] · [I, Q]. The entries
are placed as follows.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Entry
     - Name
     - X
     - Y
   * - 0
     - m00
     - ``corr_data[15:0]``
     - ``corr_data[31:16]``
   * - 1
     - m01
     - ``corr_data[47:32]``
     - ``corr_data[63:48]``
   * - 2
     - m10
     - ``corr_data[79:64]``
     - ``corr_data[95:80]``
   * - 3
     - m11
     - ``corr_data[111:96]``
     - ``corr_data[127:112]``

``corr_data`` changes only at the edge that raises ``corr_strobe`` and holds
its value until the next update. It is the identity (m00 = m11 = 0x4000,
m01 = m10 = 0) after a core reset until the first update.

2.3 West-edge pin order
-----------------------

This order is the interface agreement with the equalizer partition, and the
floorplan reads it from the pin-order file. The west edge holds 259 pins,
numbered from 0 at the north end. Four groups interleave both buses and both
polarizations, and every range is placed most significant bit first.

Group 0 holds slot 0 and entry 0.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Positions
     - Pins
     - Content
   * - 0 to 15
     - ``sym_data[15:0]``
     - Slot 0, X
   * - 16 to 31
     - ``sym_data[31:16]``
     - Slot 0, Y
   * - 32 to 47
     - ``corr_data[15:0]``
     - m00, X
   * - 48 to 63
     - ``corr_data[31:16]``
     - m00, Y

Group 1 holds slot 1 and entry 1.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Positions
     - Pins
     - Content
   * - 64 to 79
     - ``sym_data[47:32]``
     - Slot 1, X
   * - 80 to 95
     - ``sym_data[63:48]``
     - Slot 1, Y
   * - 96 to 111
     - ``corr_data[47:32]``
     - m01, X
   * - 112 to 127
     - ``corr_data[63:48]``
     - m01, Y

The controls sit between groups 1 and 2.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Positions
     - Pins
     - Content
   * - 128
     - ``sym_valid``
     - Beat valid
   * - 129
     - ``sym_first``
     - First beat
   * - 130
     - ``corr_strobe``
     - New matrix

Group 2 holds slot 2 and entry 2.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Positions
     - Pins
     - Content
   * - 131 to 146
     - ``sym_data[79:64]``
     - Slot 2, X
   * - 147 to 162
     - ``sym_data[95:80]``
     - Slot 2, Y
   * - 163 to 178
     - ``corr_data[79:64]``
     - m10, X
   * - 179 to 194
     - ``corr_data[95:80]``
     - m10, Y

Group 3 holds slot 3 and entry 3.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Positions
     - Pins
     - Content
   * - 195 to 210
     - ``sym_data[111:96]``
     - Slot 3, X
   * - 211 to 226
     - ``sym_data[127:112]``
     - Slot 3, Y
   * - 227 to 242
     - ``corr_data[111:96]``
     - m11, X
   * - 243 to 258
     - ``corr_data[127:112]``
     - m11, Y

3 Register map
==============

The slave decodes a 12-bit byte address into 32-bit words. An address whose
bits [1:0] are not 00 is unmapped. Registers from 0x000 to 0x01C are kept on
``axi_clk`` and are always reachable. Registers from 0x020 up are kept on
``clk`` and read over the timed crossing. Q3.20 values are read sign-extended
to 32 bits. The map is listed below, and every address not listed is unmapped.

.. list-table::
   :header-rows: 1
   :widths: 15 20 9 14 42

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``ID``
     - RO
     - 0x49514501
     - [31:8] block identifier 0x495145. [7:0] metal revision, 1 at
       release.
   * - 0x004
     - ``CTRL``
     - RW
     - 0x00000003
     - Control bits (table below).
   * - 0x008
     - ``WINDOW``
     - RW
     - 0x00000006
     - [2:0] configured k, 0 to 6.
   * - 0x00C
     - ``THRESHOLD``
     - RW
     - 0x00020000
     - [23:0] pivot threshold, Q3.20, 1/8 up to below 8.
   * - 0x010
     - ``SCALE2``
     - RW
     - 0x00100000
     - Second-order feature scale, Q3.20.
   * - 0x014
     - ``SCALE4``
     - RW
     - 0x00100000
     - Fourth-order feature scale, Q3.20.
   * - 0x018
     - ``KAPPA``
     - RW
     - 0x001A3D71
     - Normalized fourth moment of the constellation, Q3.20 (1.64, 16-QAM).
   * - 0x01C
     - ``CORE_STATE``
     - RO
     - live
     - [0] is 1 while the AXI side sees the core in reset.
   * - 0x020
     - ``STATUS``
     - RO
     - 0x00000060
     - Window and solver state (table below).
   * - 0x024
     - ``ERRORS``
     - W1C
     - 0
     - Sticky error bits (table below).
   * - 0x028
     - ``ACCEPTED``
     - RO
     - 0
     - Completed bursts.
   * - 0x02C
     - ``DROPPED``
     - RO
     - 0
     - Dropped bursts.
   * - 0x030
     - ``ABORTED``
     - RO
     - 0
     - Aborted bursts.
   * - 0x034
     - ``CYCLE``
     - RO
     - 0
     - Free-running ``clk`` cycle counter.
   * - 0x040
     - ``REC_SEQ``
     - RO
     - 0
     - Takes the snapshot and returns its sequence number.
   * - 0x044
     - ``REC_FIRST_BEAT``
     - RO
     - 0
     - Snapshot timestamp, first beat.
   * - 0x048
     - ``REC_FIRST_READ``
     - RO
     - 0
     - Snapshot timestamp, first buffer read.
   * - 0x04C
     - ``REC_LAST_READ``
     - RO
     - 0
     - Snapshot timestamp, last buffer read.
   * - 0x050
     - ``REC_ACC_CLOSE``
     - RO
     - 0
     - Snapshot timestamp, accumulator close.
   * - 0x054
     - ``REC_WINDOW_CLOSE``
     - RO
     - 0
     - Snapshot timestamp, window close.
   * - 0x058
     - ``REC_UPDATE``
     - RO
     - 0
     - Snapshot timestamp, update.
   * - 0x060 + 4j
     - ``REC_EST[j]``
     - RO
     - 0
     - Snapshot estimates, j = 0 to 7: X gt, pt, gr, pr, then Y gt, pt, gr,
       pr.
   * - 0x080 + 4e
     - ``REC_MATRIX[e]``
     - RO
     - 0
     - Snapshot matrix word e = ``corr_data[32e +: 32]`` of that update.
   * - 0x090 + 4j
     - ``EST[j]``
     - RO
     - 0
     - Live estimates, order as ``REC_EST``.
   * - 0x0B0 + 4e
     - ``MATRIX[e]``
     - RO
     - identity
     - Live ``corr_data[32e +: 32]`` (0x40004000 for e = 0 and 3 after reset).
   * - 0x100 + 8i
     - ``WSUM_LO[i]``
     - RO
     - 0
     - Window sum i (0 to 23), bits [31:0].
   * - 0x104 + 8i
     - ``WSUM_HI[i]``
     - RO
     - 0
     - Window sum i, bits [37:32] in [5:0], sign-extended.

The bits of ``CTRL`` are listed below. Bits [31:3] are ignored on write and
read as 0.

.. list-table::
   :header-rows: 1
   :widths: 10 22 10 58

   * - Bit
     - Field
     - Reset
     - Function
   * - 0
     - ``capture_en``
     - 1
     - Bursts may be accepted.
   * - 1
     - ``solver_en``
     - 1
     - The solver runs at a window close with a full window.
   * - 2
     - ``update_hold``
     - 0
     - Releases are dropped instead of issued.

The bits of ``STATUS`` are listed below. The other bits read as 0.

.. list-table::
   :header-rows: 1
   :widths: 10 22 10 58

   * - Bits
     - Field
     - Reset
     - Function
   * - 0
     - ``window_full``
     - 0
     - The window holds 2^k blocks. Set at the close of block 2^k - 1,
       cleared by a restart.
   * - 1
     - ``solver_busy``
     - 0
     - A solver run is in progress.
   * - 2
     - ``release_pending``
     - 0
     - A release counter is counting.
   * - 6:4
     - ``running_k``
     - 6
     - k of the running window.

The bits of ``ERRORS`` are listed below. Each is set by its event and cleared
by writing 1 to it. Bits [31:7] are ignored on write and read as 0.

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Bit
     - Field
     - Set when
   * - 0
     - ``pivot_fail_x``
     - A checked pivot of X is below ``THRESHOLD``.
   * - 1
     - ``pivot_fail_y``
     - A checked pivot of Y is below ``THRESHOLD``.
   * - 2
     - ``acc_overflow_x``
     - The X solver accumulator saturates.
   * - 3
     - ``acc_overflow_y``
     - The Y solver accumulator saturates.
   * - 4
     - ``burst_dropped``
     - A burst is dropped.
   * - 5
     - ``burst_aborted``
     - An accepted burst is aborted.
   * - 6
     - ``update_dropped``
     - A release fires while ``update_hold`` is 1.

``KAPPA`` must match the constellation. Its values for the supported
constellations are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Constellation
     - Normalized fourth moment
     - ``KAPPA``
   * - QPSK
     - 1
     - 0x00100000
   * - 16-QAM
     - 41/25
     - 0x001A3D71
   * - 64-QAM
     - 37/21
     - 0x001C30C3

4 AXI4-Lite slave
=================

4.1 Transfers
-------------

The slave follows the AXI4-Lite handshake rules. Reads and writes run
independently, and each serves one request at a time. The slave raises
``s_axi_awready`` and ``s_axi_wready`` together once both ``s_axi_awvalid``
and ``s_axi_wvalid`` are high, so address and data may arrive in either order
or together. Each accepted request gets one response. The timing of a transfer
is fixed and the same for every address, ``REC_SEQ`` included. It is listed
below in ``axi_clk`` edges, where edge 0 is the first edge at which the valid
of the request is high, and no earlier than the edge at which the AXI reset
ends or the edge after the channel's previous response handshake. Each entry
names the edge that samples or launches it.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Edge
     - Read
     - Write
   * - 0
     - ``s_axi_arvalid`` sampled high.
     - ``s_axi_awvalid`` and ``s_axi_wvalid`` both sampled high.
   * - 1
     - ``s_axi_arready`` rises.
     - ``s_axi_awready`` and ``s_axi_wready`` rise.
   * - 2
     - Address handshake, ``s_axi_arready`` falls.
     - Address and data handshake, both ready outputs fall.
   * - 3
     - Address decoded. A ``REC_SEQ`` read requests the snapshot.
     - The register takes the new value. An ``ERRORS`` clear is sent to
       the core.
   * - 4
     - ``s_axi_rvalid``, ``s_axi_rdata`` and ``s_axi_rresp`` are set.
     - ``s_axi_bvalid`` and ``s_axi_bresp`` are set.
   * - 5 or later
     - Response handshake at the first edge with ``s_axi_rready`` high.
     - Response handshake at the first edge with ``s_axi_bready`` high.

The read data and the response therefore come exactly 2 ``axi_clk`` cycles
after the address handshake, and the write response 2 cycles after the
write handshake. The core-side word is sampled at the ``clk`` edge midway
between edges 3 and 4, and a ``REC_SEQ`` snapshot is copied at that same
edge. A word from 0x000 to 0x01C is sampled at edge 4. The valid output
falls at the edge of the response handshake, because ``s_axi_rready`` and
``s_axi_bready`` reach their valid registers through one gate. The next
ready output of the channel rises 2 edges after the response handshake at
the earliest, so with the ready inputs held high a channel serves one
request every 6 cycles.

Every request ends with one of the responses below. A request that gets
SLVERR has no effect, and a read that gets SLVERR returns 0.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Request
     - Response
   * - Read or write of an unmapped address, unaligned ones included
     - SLVERR
   * - Write with ``s_axi_wstrb`` other than 0xF
     - SLVERR
   * - Write to a read-only register
     - SLVERR
   * - Write to ``WINDOW`` of a 32-bit value above 6, read as unsigned
     - SLVERR
   * - Write to ``THRESHOLD`` below 0x00020000 or at or above 0x00800000
     - SLVERR
   * - Write to ``SCALE2``, ``SCALE4`` or ``KAPPA`` whose bits [31:24] are
       not copies of bit 23
     - SLVERR
   * - Read or write of a register at 0x020 or above while ``CORE_STATE``
       [0] is sampled as 1 at edge 3 of the transfer, or at edge 4 of a read
     - SLVERR
   * - Any other read or write
     - OKAY

4.2 Taking effect
-----------------

A write to an AXI-side register takes effect at edge 3 of the transfer, and
the core uses the new value from the ``clk`` edge midway between edges 3 and
4. A clear of ``ERRORS`` is applied in the core at that same ``clk`` edge,
before the write response handshake can complete. A read whose address
handshake comes after the response handshake of a write returns a value that
includes that write.

5 Operation as seen at the ports and registers
==============================================

5.1 Bursts
----------

The rules that decide acceptance, drop and abort are given in the
specification, section 2.1. Their visible effects are listed below. Counters
are 32 bits and wrap. A counter and its sticky bit change at the ``clk`` edge
after the one that samples the beat or the gap of the table.

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Case
     - Effect
     - Cycle
   * - Burst completes
     - ``ACCEPTED`` + 1, block processed (section 5.2).
     - 256th beat
   * - Burst dropped
     - ``DROPPED`` + 1, ``burst_dropped`` set.
     - First beat
   * - Burst aborted
     - ``ABORTED`` + 1, ``burst_aborted`` set.
     - The gap or the new ``sym_first``
   * - Beat without a burst
     - None.
     -

5.2 Block, window close and solver run
--------------------------------------

A completed burst is read as a block, and its events can be followed in the
record of its update. The relations below hold for every block, with timestamps
as defined in the specification, section 2.7.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Relation
     - Value
   * - ``REC_LAST_READ`` - ``REC_FIRST_READ`` + 1
     - ceil(1,024 / ``LANES``), 1,024 at ``LANES`` = 1
   * - ``REC_ACC_CLOSE`` - ``REC_LAST_READ``
     - 8
   * - ``REC_FIRST_READ`` - ``REC_FIRST_BEAT``
     - 258
   * - ``REC_WINDOW_CLOSE`` - ``REC_ACC_CLOSE``
     - 2
   * - ``REC_UPDATE`` - ``REC_WINDOW_CLOSE``
     - 1,024
   * - Solver run, window close to ``solver_done``
     - 691 cycles

The registers change at the window close as follows. ``WSUM`` takes the new
window sums. ``STATUS.window_full`` is set at the close of block 2^k - 1. When
the solver starts, ``STATUS.solver_busy`` and ``STATUS.release_pending`` rise.
During the run ``EST`` changes as iterations commit, and at its end ``EST``
holds the run's final estimates. ``solver_busy`` is 1 in cycles 1 to 691 of
the run and falls with ``solver_done``. A failed pivot sets its ``pivot_fail``
bit at an edge of the run that is free, by ``solver_done`` at the latest, and
that polarization's ``EST`` words return to zero when the iteration commits.
A failure does not carry into the next run.

5.3 Update
----------

At the firing edge, 1,024 cycles after the window close that started the
run, the outcome depends on ``CTRL.update_hold`` as seen by the core at that
edge, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Hold
     - Effect
   * - 0
     - ``corr_data`` takes the run's matrices and ``corr_strobe`` is high for
       the following cycle. ``MATRIX`` follows ``corr_data``. The record moves
       to the shadow with ``REC_UPDATE`` set and takes the run's estimates
       and matrices, so the next ``REC_SEQ`` read returns its sequence
       number. ``release_pending`` falls unless another
       release starts at the same edge.
   * - 1
     - ``corr_strobe`` stays low, ``corr_data`` and the shadow keep their
       values, and ``update_dropped`` is set. The update is never issued
       later.

5.4 Configuration
-----------------

Configuration takes effect in the core as listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Field
     - Effect in the core
   * - ``capture_en``
     - Judged at each first beat. A burst in progress completes.
   * - ``solver_en``
     - Judged at each window close. A run or release in progress continues.
   * - ``update_hold``
     - Judged at each firing edge.
   * - ``WINDOW``
     - The window restarts at the next safe cycle (specification, section
       2.4). ``running_k`` takes the new value, ``window_full`` and ``WSUM``
       clear, and the first run comes at the close of block 2^k - 1 of the
       new window. A value equal to the running k has no effect.
   * - ``THRESHOLD``, ``SCALE2``, ``SCALE4``, ``KAPPA``
     - Read by the solver at each use.

5.5 Records
-----------

Reading ``REC_SEQ`` copies the whole shadow into the snapshot at the ``clk``
edge midway between edges 3 and 4 of the read (section 4.1) and returns the
snapshot's sequence number. The other ``REC_*``
registers read the snapshot and do not change until the next ``REC_SEQ`` read.
A snapshot taken before the first update since a core reset holds zero.
Software reads ``REC_SEQ`` first and then the words it needs.

5.6 Resets
----------

The effects of each reset on the ports and registers are listed below. A
reset ends when the ``rst_sync_n`` of its domain rises (specification,
section 3.3).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Effect
   * - ``rst_n``
     - ``corr_strobe`` falls at once and ``corr_data`` is the identity from
       the third ``clk`` edge. Beats on the tap have no visible effect until
       the reset ends, and a burst in progress is lost without being counted.
       A pending release is cancelled. ``CORE_STATE[0]`` reads 1 from the
       first ``axi_clk`` edge after the core's ``rst_sync_n`` falls until the
       first one after it rises. Core registers read their reset values after
       the reset ends, and ``CYCLE`` counts from 0. The AXI registers keep
       their values.
   * - ``axi_rst_n``
     - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``,
       ``s_axi_arready`` and ``s_axi_rvalid`` fall at once. A transfer in
       progress is abandoned without a response. The AXI registers return to
       their reset values. The ready outputs stay low until the reset ends. A
       request in the first cycle after the reset ends is served normally.
       The core keeps running with the reset configuration (section 5.4).

5.7 Requests that meet
----------------------

Where two requests meet on one address or resource, the outcome is as listed
below. In these cases the ports behave as those of ``iqe`` at every level,
and only the history's own accesses differ by level.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Requests
     - Outcome
   * - AXI read and write of one register, read handshake no later than the
       write response handshake
     - Order free. The read returns the whole old value or the whole new
       value. A later read returns the new value.
   * - Sticky bit set and cleared in the same ``clk`` cycle
     - The set wins and the bit stays 1.
   * - ``WINDOW`` written during a block
     - The k takes effect at the deferred restart. The block in accumulation
       at the restart becomes block 0 of the new window.
   * - ``WINDOW`` written again before the restart
     - The restart uses the value configured at the restart cycle, and none
       happens if it equals the running k.
   * - ``update_hold`` written near the firing edge
     - The value seen by the core at the firing edge decides. A write taking
       effect at that same edge is not seen.
   * - Window close and release at one edge
     - The release issues the staged matrices, the pending record moves to
       the shadow and the new block's record moves to the pending copy. A
       new release starts.
   * - History read and write of one index (k = 6)
     - The leaving block is read in the cycle before the new one is written
       there, and the read returns the old block.
   * - History read and write of one index (k = 6), ``iqe_h1``
     - The leaving block's three words are read, two before the accumulator
       close and one after it, before the new block's three words are
       written over them in the window close and the two cycles after it
       (specification, section 12.2). The reads return the old block.
   * - Window restart while a release is pending
     - The release fires as planned.
   * - Solver constants written during a run
     - Order free. The run uses the value in effect at each use.
   * - Burst and core reset
     - The burst is lost and not counted. After the reset ends, the next
       beat with ``sym_first`` is judged as the first burst since reset.
   * - Burst and AXI reset
     - The burst continues. ``capture_en`` returns to 1.
   * - ``REC_SEQ`` read and update at one edge
     - The snapshot is taken whole and holds the record before the update.
       The next ``REC_SEQ`` read returns the new one.
   * - Access to a core register and the start of a core reset
     - Order free for an access in progress at the edge at which
       ``CORE_STATE[0]`` rises. It completes normally or gets SLVERR with no
       effect. A later access follows the rule of section 4.1.
   * - Write or ``REC_SEQ`` read and AXI reset
     - Order free. The write, the ``ERRORS`` clear or the snapshot takes
       effect once or not at all, and no response is given. The AXI
       registers then return to their reset values.
   * - The two words of one ``WSUM`` and a window close
     - Order free. Words read on either side of the close belong to two
       windows.
   * - ``EST`` reads and a solver run
     - Order free. ``REC_EST`` gives the estimates of one run.

Appendix A Test stimulus
========================

The testbench and the reference model draw symbols from the same generator,
so that a scenario is fully given by its seed, constellation and matrices.
The state s is a nonzero 32-bit word stepped by xorshift32, all operations
modulo 2^32:

#. ``s ^= s << 13``
#. ``s ^= s >> 17``
#. ``s ^= s << 5``

For each symbol time the generator steps once and takes r = s. For
polarization p (0 or 1) the level indices are ``ix = (r >> 8p) & 3`` and
``qx = (r >> (8p + 2)) & 3``, and the transmitted symbol is
(xI, xQ) = (LEVEL[ix], LEVEL[qx]). The level tables are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Constellation
     - LEVEL[0 to 3]
   * - 16-QAM
     - -3, -1, 1, 3
   * - QPSK
     - -1, 1, -1, 1

Each polarization has an integer matrix A, a parameter of the scenario, for
example A = round(256 · amp · R · T) with amp = 32 / sqrt(5) for 16-QAM at an
RMS level of 32. The tap symbol is
yI = sat8(round((A00 · xI + A01 · xQ) / 256)) and
yQ = sat8(round((A10 · xI + A11 · xQ) / 256)), rounded to nearest with ties
away from zero. Beat b of a burst holds symbol times 4b to 4b + 3 in slots 0
to 3, and the state carries over from one burst to the next.
