Partition placement density
===========================

At run 28 the partition's global placement ran at a target density of 0.60. The placed cells
formed one block in the middle of the core and left its south-west and south-east corners empty,
as run 28's placed picture shows. The concern was that this lengthens the wires to the west pins
and concentrates power. We tried a density near the free area's utilization in run 32 and did not
keep it, because it lengthened the wires and cost slack.

Free area
---------

The placer spreads cells only over the rows, which are cut under the SRAMs and their 20 um halos.
No standard cell is fixed in the rows. The figures below come from the floorplan and the placed
and routed databases of run 28.

.. list-table::
   :header-rows: 1

   * - Area
     - um2
   * - Core (1,560.0 x 661.5 um)
     - 1,031,940
   * - Two SRAMs
     - 192,533
   * - Halos and row ends cut with them
     - 43,473
   * - Free area (rows)
     - 795,934
   * - Cells at global placement
     - 329,528 (41.4% of the free area)
   * - Cells placed, after repair
     - 341,826 (42.9%)
   * - Cells routed
     - 358,371 (45.0%)

The placer's target density is the local density that it spreads cells down to. It stops once
the cell area above that density, summed over its bins, is 10% of the total. At 0.60 the
329,528 um2 of cells need about 549,000 um2, which is 69% of the free area, so about 31% stays
empty. Repair
then adds 8.8% of area inside that block.

For the trial we took the routed utilization of the free area (45.0%) and rounded it up to 0.46.
At that target the cells at global placement, which fill 41.4% of the free area on average, cover
about 90% of it, and repair then adds its 8.8% across the whole spread. The placer refuses a
target below 0.414, the cells' share of the free area.

Runs
----

Run 32 is run 28's build with ``PLACE_DENSITY`` at 0.46. It reran from the first global
placement through detailed routing and the final GDS. Before the trial we repeated run 28 from
the same point at 0.60, and it gave a bit-identical global-route database, so every difference
below comes from the setting. Slack after the tree is the flow's own report. Slack at global
route comes from a session on each global-route database that read both modes as the tree's
repair reads them and estimated parasitics from the stored routes. The routed figures come from
``signoff run signoff/demod.toml --only slack,clocks,electrical,routing,antenna,placement,power,ir
-j 4``. For run 28 they come from its whole sign-off run.

Run 28's global placement::

    [INFO GPL-0023] Placement target density:       0.6000
    [INFO GPL-0047] Routing estimate: top 1% at 0.859 of the target, top 5% 0.571 horizontal, 0.680 vertical, wire 727452 um.
    [INFO GPL-1018] Final HPWL (um): 593495.55

Run 32's::

    [INFO GPL-0023] Placement target density:       0.4600
    [INFO GPL-0047] Routing estimate: top 1% at 0.683 of the target, top 5% 0.465 horizontal, 0.563 vertical, wire 824234 um.
    [INFO GPL-1018] Final HPWL (um): 670768.56

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 28 (0.60)
     - Run 32 (0.46)
   * - Wire length at global placement (HPWL, um)
     - 593,496
     - 670,769 (+13.0%)
   * - Bins of 60 um under 10% cell density, at global route
     - 51 of 214
     - 12 of 214
   * - Cell density of those bins at global route: median, fullest
     - 0.60, 0.79
     - 0.48, 0.66
   * - Nets to the west pins (75), HPWL (um)
     - 3,821
     - 3,324 (-13%)
   * - Nets to the east pins (36), HPWL (um)
     - 804
     - 1,097 (+36%)
   * - After the tree, func slow: setup, hold (ns)
     - +0.298, +0.208
     - +0.320, +0.188
   * - After the tree, func fast: setup, hold (ns)
     - +1.450, +0.101
     - +1.422, +0.099
   * - After the tree, shift hold, slow and fast (ns)
     - +0.157, +0.101
     - +0.188, +0.099
   * - Global route, func slow: setup, hold (ns)
     - +0.341, +0.227
     - +0.364, +0.225
   * - Global route, func fast: setup, hold (ns)
     - +1.466, +0.096
     - +1.460, +0.099
   * - Global route, shift hold, slow and fast (ns)
     - +0.013, +0.092
     - -0.062, +0.028
   * - Global route overflow, first routes and final
     - 1,062 tracks, 0
     - 1,048 tracks, 0
   * - Fullest gcell at global route
     - 77%
     - 71%
   * - Wire length at global route (um)
     - 1,120,464
     - 1,227,456 (+9.5%)
   * - Wire length routed (um)
     - 780,240
     - 874,461 (+12.1%)
   * - Router violations
     - 0
     - 0
   * - Sign-off, func slow: setup, hold (ns)
     - +0.363, +0.209
     - +0.343, +0.218
   * - Sign-off, func fast: setup, hold (ns)
     - +1.492, +0.072
     - +1.475, +0.062
   * - Sign-off, removal in shift, slow (ns)
     - +1.367
     - +1.375
   * - Clock insertion, slow (ns)
     - 1.309
     - 1.349
   * - Power on the workload (mW), of it clock
     - 18.91, 4.39
     - 19.13, 4.58
   * - Static IR drop, VDD
     - 1.22 mV (0.10%)
     - 0.53 mV (0.04%)
   * - Cell area routed (um2), utilization
     - 358,371, 53.39%
     - 359,551, 53.50%
   * - Cells placed
     - 16,039
     - 16,260

The cells of run 32 cover nearly all of the free area, and only 12 bins stay under 10%. The
worst setup path is the same kind in both runs, from a west input to its sample register
(``in_i[4]`` to ``sample_i[4]`` in run 28, ``in_i[8]`` to ``sample_i[8]`` in run 32), and it lost
21 ps. Spreading shortened the west pins' nets by about 500 um, while the other nets grew by
about 107,000 um at global route, and the routed wire grew on every layer (Metal2 to Metal5 by 7.5%
to 18.7%). Clock insertion grew by 40 ps and clock power by 4.4%.

The worst shift hold of run 32 at global route is the removal of ``core_rst_n`` (-0.062 ns). The
same check reads +1.375 ns at sign-off, and run 28's reads +0.15 ns at global route against
+1.367 ns at sign-off, so the estimate at global route is far below the signed-off figure in both
runs.

The IR drop halved, but run 28's 0.10% is already a tenth of the partition's 1% share of the
limit, and its worst point lies at a hold buffer on the west edge (7.9, 460.8 um), so the
clustering at 0.60 does not bring the drop near its limit. We did not measure power density
directly. The cell density of the fullest bin stands in for it.

Decision
--------

``PLACE_DENSITY`` stays at 0.60. The trial lost 9.5% of wire length at global route, 12.1%
routed, 21 ps of setup and 10 ps of hold at sign-off, and 0.22 mW of power, and it gained only IR
drop, which had ample margin. A density between the two would spread the cells less, and we
expect it to land between the two runs, so we ran no second trial. Run 32 is not carried
forward, and no views, DRC, LVS, equivalence check or netlist simulation were run on it.
