Run 027: the top's drop at quarter-pitch bump alignments
========================================================

The top's configurations hold the bump alignment shifted half a pitch in x and y, and ``make ir-alignments`` compares the engine's own alignment and the half-pitch shifts in x and in y with it (run 022). This run asks whether a smaller shift reads more. Sign-off's ``power`` and ``ir`` checks were run once on the top of run 024 (commit ``5b8e0b2``, the same layout as run 023) with the grid shifted a quarter pitch in x (10.8 um) and in y (12.75 um), by ``make ir-alignment-quarter-x ir-alignment-quarter-y`` at commit ``987d5b6``. The partitions counted at their own runs' power (29.45 and 37.71 mW, the engine 160.97 mW). Both runs passed, in 254 and 258 s. The other four alignments are those of run 024 (``build/ir-alignments/`` and ``build/signoff/spmv_top`` of that run).

``scripts/ir_drops.py --held xy=build/signoff/spmv_top`` over all six:

::

   alignment    rail      drop   limit  worst point
   xy           VDD    1.1551%   2.20%  u_lane0 (64.8, 143.085)
   xy           VSS    1.3829%   2.20%  u_lane2 (64.8, 51.885)
   nominal      VDD    1.2631%   2.20%  u_lane0 (64.8, 143.085)
   nominal      VSS    1.1943%   2.20%  u_lane3 (166.32, 51.885)
   x            VDD    1.0379%   2.20%  u_lane0 (64.8, 143.085)
   x            VSS    1.3233%   2.20%  u_lane2 (64.8, 51.885)
   y            VDD    1.3616%   2.20%  u_lane0 (64.8, 143.085)
   y            VSS    1.2563%   2.20%  u_lane1 (166.32, 142.701)
   quarter-x    VDD    1.2023%   2.20%  u_lane1 (166.32, 143.085)
   quarter-x    VSS    1.2821%   2.20%  u_lane2 (64.8, 51.885)
   quarter-y    VDD    1.2580%   2.20%  u_lane0 (64.8, 143.085)
   quarter-y    VSS    1.1771%   2.20%  u_lane3 (166.32, 51.885)
   worst        VDD    1.3616%  at y, xy (held) 1.1551%
   worst        VSS    1.3829%  at xy, xy (held) 1.3829%
   ir alignments: PASS

.. list-table:: The top's static drop by alignment (limit 2.2%, run 024's layout)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Alignment of the bump grid
     - Source points (VDD, VSS)
     - VDD
     - VSS
   * - Engine's own
     - 380, 360
     - 1.2631%
     - 1.1943%
   * - Shifted 10.8 um in x
     - 360, 360
     - 1.2023%
     - 1.2821%
   * - Shifted 21.6 um in x
     - 360, 400
     - 1.0379%
     - 1.3233%
   * - Shifted 12.75 um in y
     - 342, 324
     - 1.2580%
     - 1.1771%
   * - Shifted 25.5 um in y
     - 285, 270
     - 1.3616%
     - 1.2563%
   * - Shifted in x and y (held)
     - 270, 300
     - 1.1551%
     - 1.3829%

Each quarter-pitch shift reads between the engine's own alignment and the half-pitch shift in the same direction, on both rails. The half-pitch shifts stay the worst of the six: the shift in x and y on ``VSS`` and the shift in y on ``VDD``. Shifts in both x and y by a quarter pitch, and other fractions, were not run.

No alignment is the worst on both rails, and the whole runs judge ``VDD`` at 1.16% while the shift in y reads 1.36%. ``scripts/ir_drops.py`` now prints each rail's worst alignment, and fails when a rail of another alignment reads a larger share of its limit than the held alignment's larger rail. The specification derives why that rail binds (Power and IR drop). The new spoilt case ``ir_rail_higher`` (the held run standing in for the shift in y, with its ``VDD`` raised to 1.40% and its ``VSS`` kept) fails it:

::

   xy           FAIL, the configuration holds xy (1.3829% on VSS, limit 2.2%), but y reads 1.4000% on VDD (limit 2.2%)

The mesh pitch
--------------

The grid script and the specification called 5.4 um the densest pitch of 1.6 um straps. The technology LEF allows 5.2 um: M8 and M9 are at most 2 um wide, and a strap of 1 um or more needs 1 um to a neighbour that runs beside it for 1.8 um or more. The via arrays lie inside the straps (M8 to M9, 14 x 14 cuts at the 0.114 um cut pitch, 1.52 um across; M7 to M8, 7 x 21 cuts at 0.078 um, 1.59 um), and the grid does not snap the straps to the M8 and M9 tracks (0.08 um, offset 0.116 um), on which 5.4 um is not a whole number of tracks. The grid script with ``-width 1.6 -spacing 1.0 -pitch 5.2`` on M8 and M9 ran on the top's floorplan of run 024 (``flow/pdn.tcl`` into ``build/trial/pdn52``) without a message:

.. list-table:: The top's mesh at two pitches, run 024's floorplan
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 5.4 um, 1.1 um apart
     - 5.2 um, 1.0 um apart
   * - M8 straps, M9 straps
     - 68, 99
     - 71, 103
   * - M7 to M8 via arrays
     - 3,401
     - 3,551
   * - M8 to M9 via arrays (cut short at the edge)
     - 3,367 (0)
     - 3,659 (53)

The 5.4 um pitch is therefore a choice: it is the M7 straps' pitch (20 cell rows) and divides the bump pitch in x (43.2 um = 8 x 5.4 um), so that every bump column of a rail meets the straps in the same places. The drop of a 5.2 um mesh was not measured, since that needs the top laid out and signed off again, and the layout stays as it is. Sign-off's deck does not judge the M8 and M9 spacing rules, which stock blocks break.
