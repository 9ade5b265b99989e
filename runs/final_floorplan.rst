Final revision on the base's floorplan database
===============================================

Until commit 86bf15b the final revision was laid out by running the floorplan
scripts again on its patched netlist, which gives the base's pins, macros and
grid by the same rules. Its floorplan stage (``eco/final/floorplan.tcl``) now
reads them from the base's saved ``2_floorplan.odb`` instead:

#. it reads the base database, notes its supply nets, supply pins and their
   five connection rules, removes every standard cell and signal net, and
   writes the rest as a DEF;
#. it loads the final netlist and gives it the stock stage's dead-logic
   removal, tie cells and setup repair on ideal wires, then swaps in the scan
   flops, before any grid exists, as in the base;
#. it creates the supply nets and rules and reads the DEF with
   ``read_def -floorplan_initialize``, which brings the outline, the 977 rows
   as cut around the macros, the tracks, the 217 pins, the 10 macros with
   their halos and 13 blockages, and the grid's 64,327 supply shapes.

The stage stops if a pin or a macro is left unplaced or a supply net has no
wires. Each stop was seen on a bad base database: one with a macro
unplaced, one with a pin shape removed, one with the VSS wires removed, and
an earlier stage's database without supply rules. A change of the base's
floorplan database lays the final revision out again.

Reading the full base DEF with ``-floorplan_initialize`` does not serve,
because the router matches every cell and net by name and the synthesized
names of the two netlists differ. ``-incremental`` places pins and macros
only.

Nothing moved. Every stage's DEF from ``2_floorplan.def`` to
``6_final.def`` came out byte for byte as in the layout made by the
floorplan scripts, and the GDS differs only in its time stamps.

.. list-table::
   :header-rows: 1

   * - Figure (flow's final report)
     - Floorplan scripts run again
     - Base's database read
   * - placed cells
     - 44,582
     - 44,582
   * - utilization
     - 56.35%
     - 56.35%
   * - setup worst slack, total
     - +0.569 ns, 0
     - +0.569 ns, 0
   * - hold worst slack
     - +0.066 ns
     - +0.066 ns

The revision compare passed all 21 items, and sign-off's ``frozen`` check
found no change in pins, pin order, outline or TopMetal1.
