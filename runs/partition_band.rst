Partition M6 band for the top's horizontal wires
================================================

The first global route of the top overflowed by some 300,000 tracks, nearly all of it horizontal and
all of it in the spine and at its west mouth. The partition now keeps M6 free of signal wires in a
43.2 um band along its spine edge, and its abstract opens that band to the top. The partition still
routes clean and meets timing at both corners, with 14 ps less setup slack than before.

Cause
-----

Each partition blocks M1 to M6 over its whole outline, and M7 is vertical, so the top's horizontal
wires had only the spine (11.88 um) and the port strips. A cut across the spine met 400 to 765 nets of
the placed top (counted from pin spans), against some 670 horizontal tracks on M2, M4 and M6, or about
500 once a quarter is kept back for the detailed router. The router's summary on the first try::

    M6   Horizontal   963472   649981   32.54%
    M7   Vertical    7170823  4833386   32.60%
    Overflow: 295089 tracks on 195314 gcell edges, 142803 edges short of tracks.
    7% of the die asks for more than detailed routing can fill, up to 2491% near (23.9, 167.6) um.

Only 1.5% of the partition's wire segments were on M6, and fewer of them near the spine edge (about
400 in each 10 um of height there, against 1,500 further in).

Fix
---

``flow/dir_floorplan.tcl`` puts an M6 obstruction over the band after the power grid, so that the
partition's router leaves it to the supply straps. ``flow/dir_abstract.tcl`` then moves the abstract's
M6 blockage to start at the band's edge; the straps in the band stay in the abstract as supply pin
shapes. The view step stops if a routed net of the partition lies on M6 in the band. Given the
partition routed before the change, it stopped with::

    views: 4997 points of the routed nets lie on M6 within 43.2 um of the spine edge

With the band, the top's horizontal M6 resources rose from 963,472 to 2,545,465 tracks.

.. list-table::
   :header-rows: 1

   * - Run
     - Partition routing
     - SS setup WNS (ps)
     - FF hold WNS (ps)
     - Router violations
     - Cells
   * - 20
     - M2 to M6, rebuilt after the parser fix
     - +81.2
     - +11.5
     - 0
     - 94,505
   * - 21
     - M2 to M5 only
     - -238.5 at global route, stopped there
     - not reached
     - not reached
     - not reached
   * - 22
     - M2 to M6, M6 kept free in the 43.2 um band
     - +67.1
     - +11.3
     - 0
     - 94,689

Run 21 overflowed at the macro columns on the east edge (1,703 gcell edges with a quarter of each layer
kept back, 1,063 with a seventh), and the detours cost 240 ps, so the band is the smaller change. The
figures come from the flow's final timing on the extracted wires; sign-off's own figures of run 22 are
in ``partition_signoff.rst``.

Run 22's partition: core 213.840 x 144.720 um (30,946.9 um2) in a die of 218.160 x 149.040 um, 8
memories of 4,353.9 um2, cells of 14,058.8 um2, 53.3% utilization over the core less the memories
(``make measure-dir``). Clock insertion at SS 382.7 to 445.1 ps over 11,826 flops, 62.4 ps of skew, and
the memories' clock pins 24 to 73 ps after the flops' mean at FF.
