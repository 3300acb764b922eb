.. ============================================================================
.. 005_congestion_first_pass.rst : first global routes and hold buffers
.. ============================================================================

===================================================
Run 005: first global routes and the hold buffers
===================================================

Two figures of run 004 (commit 50f6bbe) needed a cause: the first global
routing pass overflowed by 13,644 tracks before three rip-up passes brought
it to 4, and the layout holds 4,696 hold buffers. This run reads both from
run 004's databases. It changes no layout.

1. First global routes
======================

``make congestion-map`` routes run 004's clock tree database with the
settings of the global route stage and stops after the first routes, so
that the congestion report holds their overflow::

    Overflow of the first routes: 13633 tracks on 2210 gcell edges, 1363 edges short of tracks.

This is within 11 tracks of run 004's own figure (13,644 on 2,217 edges),
which was routed on eight threads against four here. The map
(``runs/005_congestion_first_pass.png``, vertical edges left, horizontal
right, macro outlines in black, yellow one track over, dark red 40 or more)
was drawn by ``scripts/congestion_map.py`` from that report.

The following table gives the overflow by layer.

=====  ====  =====  ====  =====  ====  =====  ======
M2     M3    M4     M5    M6     M7    Total
=====  ====  =====  ====  =====  ====  =====  ======
39     4369  75     4607  294    4249  13633
=====  ====  =====  ====  =====  ====  =====  ======

97 % lies on vertical edges, and 92 % (12,549 tracks) on two gcell columns
from y 58 to 214 um, beside the capture buffers. The buffers are placed
mirrored (FN), so their pin edge faces east at x 17.80 um. The column of
that pin line (x 17.67 to 18.24 um, 25 tracks) carries 6,352 tracks, and
the first column past the 1.944 um halo (x 19.95 to 20.52 um) 6,197. The
hottest gcell, at the top of buffer 1, holds 86 nets on 25 tracks, each
reaching a buffer pin.

The cause is the capture buffers' shared nets. The write data, chip
enable and write enable of the four buffers are joined in pairs across the
column, and all 141 pins of a buffer sit on M4 on one edge. The first
routes run each shared net as one vertical trunk, in the pin column or in
the column of its driver. The 128 ``u_capture.write_data`` registers that
drive these nets are placed at x 19 to 21 um, against the halo, and that
column has only 14 tracks instead of 25 to 28. The grid's via stack under
the M9 VDD strap at x 19.98 um stands at x 20.272 um on every row, and its
M7 pads (1.0 to 1.6 um wide) close M7 there.

Trial routes on the same database, none of them kept, measured the other
suspects. The following table lists them.

==========================================  ===========================
Case                                        First-pass overflow
==========================================  ===========================
As in run 004                               13,633
M2 adjustment 0 instead of 30 %             13,554
Without the 789 clock nets                  13,239
Without the port nets                       13,410
Only the 501 nets that touch a buffer       7,463, all at x 16 to 20 um
Without those 501 nets                      3,243 (2,334 at x 19.95 um)
==========================================  ===========================

The rip-up passes spread these trunks into the halo and over the buffers
(53, 17, then 4 tracks, with no edge short of tracks), and the detailed
router left no marker. No sign-off item depends on the first pass, so the
layout is not changed. Spreading the write data registers, or moving the
grid's first stack column off the halo's edge, would lower it.

2. Hold buffers
===============

``scripts/hold_buffers.py`` reads the final netlist of run 004 and follows
each hold buffer (``hold<N>``) to the pins that it ends at::

    Hold buffers: 4696
    By endpoint pin:
        3314  scan input (SI)
        1086  register data (D)
         144  other logic
         110  no load
          42  other logic + scan input (SI)
    Launching and capturing register clocks:
        2845  other gated clock net
         470  same clock net

The tree stage inserted 3,071 of them (23 in the setup repair, 3,048 in the
hold repair after 2,258 endpoints missed hold at FF), global routing 1,285
and the ECO stage 340. The flow repairs hold in ``func`` mode with
``scan_en`` left free, so its shift paths are repaired there as well, at the
margin of 10 ps.

Seven of ten hold buffers sit on the scan inputs. The chains are stitched by
location, so neighbouring registers on different clock gates follow each
other in a chain, and a chain link has no logic between the registers.
Most buffered links (2,845 of 3,315 register endpoints) launch from a
register on another gated clock net than the one that captures. The gated
branches of the tree reach their registers at other times than the free
branches, which the hold check at FF sees in full, without a logic delay to
absorb it. Most buffers end at registers behind clock gates:
``u_regs.u_core`` (1,513, the record shadow and snapshot), the accumulators'
hold stage (401), the capture write data (383), the solver datapaths (711)
and the correction (141).

The 1,086 buffers on register data are register-to-register copies of the
same kind, such as the snapshot taken from the shadow and the held sums
taken from the accumulators, each between two gated branches.

Hold passes at FF with 8.3 ps at run 004 and no sign-off item needs fewer
buffers, so the layout is not changed. Stitching each chain within one
clock net, or balancing the gated branches against the free ones at FF,
would remove most of them.
