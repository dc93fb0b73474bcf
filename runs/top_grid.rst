Top grid at the edge rows
=========================

Run 13 left the top's VDD drop at 1.65% at peak, over its 1.6%, at a port
buffer of the through bus (``rebuffer873``, 516.78, 1.35 um) in the outermost
south row. VSS dropped 1.55% at the same place. We changed the top grid and the bump
array and estimated the drop on run 13's layout before the rebuild. The
rebuilt layout's figures are in Closing sign-off.

Cause
-----

The drop at the south edge has two parts, which the voltage along the row at
y = 1.35 um shows:

* The M1 rails (0.018 um, about 70 ohm/um) run up to 2.7 um to the next
  M1-to-M5 via stack. Between two stacks the drop rose from 4.4 to 10.9 mV
  over 3 um, under a cluster of BUFx16f and BUFx24 port buffers (0.42 mW in
  10 um of the strip).
* The rest, 4 to 6 mV at the via stacks, is the path up through one M6 strap, the M7 straps
  and the M8 and M9 meshes to the first bump row, 24 um away. Sign-off gives
  M8 and M9 the resistance of M7 (0.401 ohm a square), so that path is not
  small.

The spine was close behind, at 1.57% (VDD) and 1.47% (VSS), also from the
rails under the clock root buffers near the channel mouths.

Fix
---

* The south and north edge rows get M5 straps at 2.7 um, half the core
  pitch, in a region domain of their own that is removed after the grid is
  built. The spine keeps 5.4 um.
* M8 straps are 1.6 um on a 5.2 um pitch (was 10 um). The offset puts a VSS
  strap in the south strip and a VDD strap in the north strip, all inside the
  core.
* M9 straps are 8 um wide (was 4), 5 um either side of each bump column.
* The bump array is centred on the outline: 13 columns and 7 rows at 50 um,
  with the outer bump centres 38.985 um from the west and east edges and
  36.3 um from the south and north edges (run 13: 26.08 west, 51.89 east,
  25.0 south, 47.6 north). Pads stay 16 um long and now take the strap's
  8 um width.

The grid stage reads ``EDGE_STRAP_PITCH`` (2.7) as a new grid setting. The
sign-off sources are the new pads' middles.

Results
-------

Drops are in percent of 0.7 V. The estimates rebuild the grid on the run-13
final database and solve with the run-13 instance power (50.75 mW). The
sign-off figures come from its power and ir checks on that database with the
new grid. Note that the current bench gives 45.98 mW with more of it in the
south strip, so both sets are given.

.. list-table::
   :header-rows: 1

   * - Rail and load
     - Run 13 grid
     - New grid
   * - VDD at peak, run-13 power
     - 1.65 (sign-off), 1.66 (estimate)
     - 1.32 (estimate)
   * - VSS at peak, run-13 power
     - 1.55 (sign-off), 1.61 (estimate)
     - 1.22 (estimate)
   * - VDD at 1.25 times peak, run-13 power
     - 2.06
     - 1.65
   * - VSS at 1.25 times peak, run-13 power
     - 1.94
     - 1.53
   * - VDD at peak, current bench
     - 1.73 (estimate)
     - 1.30 (sign-off), 1.31 (estimate)
   * - VSS at peak, current bench
     - 1.68 (estimate)
     - 1.19 (sign-off), 1.22 (estimate)
   * - Both levels at 1.25 times peak, VDD and VSS
     - 2.77, 2.62
     - 2.35, 2.21 (run-13 power); 2.33, 2.17 (current bench)

From the sign-off run on the new grid::

  PASS  power        6 of 6 items passed, 505 s
  ir pass drop/VDD 1.3041 % (at most 1.6), 9.13 mV at clkbuf_0__024024_ (337.932, 170.91)
  ir pass drop/VSS 1.1906 % (at most 1.6), 8.33 mV at clkbuf_leaf_2__024024_ (160.434, 169.56)

The worst points are now in the spine, at the clock root buffers. By edge,
with the run-13 power:

.. list-table::
   :header-rows: 1

   * - Worst VDD drop near
     - Run 13 grid
     - New grid
   * - South rows
     - 1.66 (``rebuffer873``)
     - 0.94 (``load_slew37098``, 515.92, 2.43)
   * - East edge (x over 618 um)
     - 1.34
     - 1.04
   * - West edge (x under 60 um)
     - 0.89
     - 0.79
   * - North rows
     - 0.22
     - 0.10

Centring the bumps costs the south rows 0.07 points against the run-13 bump
positions with the same grid, and leaves the worst point unchanged.

Tried
-----

.. list-table::
   :header-rows: 1

   * - Grid (run-13 power, estimate)
     - VDD
     - VSS
   * - Run-13 grid with M5 at 2.7 um over the whole core
     - 1.10
     - 1.01
   * - Run-13 grid with M2 rails beside the M1 rails
     - 1.12
     - 1.10
   * - Edge rows at 1.35 um, run-13 bumps and mesh
     - 1.56 (spine)
     - 1.51 (spine)
   * - As above, bumps centred
     - 1.55 (spine)
     - 1.48 (spine)
   * - Plus 8 um M9
     - 1.40 (spine)
     - 1.34 (spine)
   * - Plus M8 at 5.2 um, edge rows at 1.35 um
     - 1.32 (spine), 0.69 south
     - 1.22 (spine), 0.63 south
   * - Plus M8 at 5.2 um, edge rows at 2.7 um (kept)
     - 1.32 (spine), 0.94 south
     - 1.22 (spine), 0.89 south

The two changes over the whole core touch the spine's routing, which
overflowed before, so they were left out. Edge rows at 1.35 um gain 0.25
points at the south edge but not at the worst point, and would block twice
as many M5 tracks and via landings beside the port buffers.

Risks and what was not checked
------------------------------

* The estimate and the sign-off run use the routed run-13 layout with its
  grid replaced. Its signal wires cross the new M5 straps in the edge rows,
  so that layout is for drop only.
* Placement, routing and timing on the new grid came with runs 15f to 15h
  and the closing run.
* The edge rows carry twice the M1-to-M5 via stacks (M2 to M4 landings on
  the rails) and about twice the M5 blockage. Pin access of the port buffers
  there is the main routing risk.
* M7 straps keep their 10.8 um pitch, so the through bus keeps its tracks.
  They now end at 370.52 (VDD) and 370.13 um (VSS), at least 1.9 um from the
  north pins (372.4 um), and start at 1.45 and 1.83 um as before.
* M8 straps stand exactly at the 1.0 um spacing that the table gives for
  wires over 1 um wide. The edge-row grids use the same M6 to M7 cut pitch as
  the core. The router's check found nothing in five windows, but it did not
  flag a VDD strap drawn over a VSS strap either, so supply-to-supply spacing
  is left to the KLayout deck, which was not run.

M9 width (run 18a)
------------------

Run 17's top failed DRC on M9.W.5 at 26 places. The deck flags M9 that is
still there after it is shrunk by 1 um twice, so M9 may be at most 4 um wide
(the rule's text says 2000 nm), and the 8 um straps and pads were twice that.
The grid stage now draws M9 as pairs of 4 um straps every 25 um, half the
bump pitch: a VDD strap 3 um west and a VSS strap 3 um east of every bump
column, a pair midway between columns, and a pair in each of the west and
east strips outside the array. That keeps the M9 metal of one 8 um pair every
50 um. The pads are the strap's width, 4 x 16 um, and the sign-off sources
moved with their middles (x = 35.985 + 50 i um for VDD, 41.985 + 50 i um for
VSS). M8, the edge-row M5 straps and the via cut pitches are unchanged.

.. list-table::
   :header-rows: 1

   * - Figure, top at peak
     - Run 17 (8 um every 50 um)
     - Run 18a (4 um pairs every 25 um)
   * - DRC, M9 and V8/V9 rules
     - M9.W.5 at 26 places
     - none (517 windows, 465 with M9)
   * - VDD drop (%)
     - 1.05
     - 1.06
   * - VSS drop (%)
     - 1.16
     - 1.07

Run 18a is sign-off's power, ir and drc checks on the rebuilt top
(``--only``), with the same layout as run 18. Neither run 17 nor run 18a had a
slice run on its GDS, so the slices' power was left out of the top's grid. In
run 18, with each slice at its own run's 25.71 mW, the top drops 1.50% (VDD)
and 1.55% (VSS) at peak, within its 1.6%, and both levels at 1.25 times peak
2.57% and 2.61% (Release sign-off).
