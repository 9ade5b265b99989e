RTL freeze
==========

The base RTL is frozen at the commit that adds this record. From here on an
RTL change needs a reason from a report, a review or a failing test, and the
final revision stays a patch in ``eco/final`` that make applies to a copy.

The freeze rests on these results:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - testbench, base, 11 runs
     - pass, read latency 8 for every carrier, 2000 samples per 1000 cycles
   * - testbench, final revision, 12 runs
     - pass, read latency 10 for every carrier
   * - coverage
     - 98.1% of lines, 96.8% of branches
   * - mutants
     - 26 of 30 over all modules, 19 of 20 in control logic
   * - write latency, K28.5 in each of the eight lanes
     - 7 link cycles in every lane
   * - full sign-off of the routed base
     - every check passed but the unlisted crossings and the missing record
       (runs: first full sign-off of the base)

Coverage joined CI at the freeze, beside the testbench and mutants.

The outline was derived from the final revision's synthesized netlist at
this point. The final revision fills 53.8% of the 2394 x 1596 um die's core
and the base 52.5%, as the design plan's Outline section derives.

The surviving mutants are listed with their reasons in the record of the
strengthened testbench: a coefficient bit above the 36 that three taps use,
a synchronizer's first stage without reset whose early rise nothing can see
before the configuration is valid, the read side's running flag, which the
frozen loop clears in the first edge of reset, and the write pointer's wrap
bit, which alignment copies to the read pointer.

Change after the freeze
-----------------------

The second design review found three faults in the frozen design (runs:
second review). The wait registers, the zero fill and the coefficient load
mask went into the base RTL, and the final revision's patch was rebased onto
it. The outline was derived again from the larger final netlist and is now
2410.5 x 1607 um, on which the final revision reads 54.0% and the base
52.8%. Both revisions passed the whole sign-off command again afterwards.
