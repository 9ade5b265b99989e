First testbench run against the RTL
===================================

The testbench was written from the interface specification and the plan
while the RTL was written, then run against it for the first time with
``TAPS = 3``. Eight of the ten runs passed. Both failures came from
sentences of the interface specification that could be read two ways.

``link_reset``
  The testbench expected the K28.5 in the first cycle after ``lnk_rst_n``
  rises to be taken. The RTL ignores it, because the internal reset is
  released two edges after the port, and locks one hyperframe later. The
  RTL follows the rule that no port accepts input while the logic behind it
  is in reset, so the specification now says that inputs at those two edges
  are ignored, and the testbench expects lock on the following K28.5.

``strobe``
  A late strobe put a slip's frame point exactly on a slot start. The
  testbench took "slots that started before P are completed" to exclude that
  slot; the RTL completes it. Completing it is harmless, since the new
  alignment reads from ``P + 4``, so the specification now says "at or
  before P" and the testbench model follows.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - bench runs passing
     - 8 of 10
     - 10 of 10
   * - ``read_latency_cycles``, every carrier
     - 8
     - 8
   * - ``samples_per_kcycle`` (workload)
     - 2000
     - 2000
   * - line and branch coverage
     - not run
     - 98.1% and 96.8%

The sign-off command ran ``lock``, ``design`` and ``bench`` in 40 s, with
the testbench build included, and ``coverage`` in 39 s. Mutants were not run
in this step.
