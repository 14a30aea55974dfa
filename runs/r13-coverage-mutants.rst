Coverage and the last mutants
=============================

The first coverage run from the bench left the lane under the bar: 96.95% of its lines and 89.47% of
its branches (289 of 323). Its holes were an inbound FIFO running full, a stride that is a multiple
of 8 and a late APB acknowledge. Four cases were added to existing runs of the testbench:

* a copy queued behind a 352-beat flight at every destination, for each of the four flights, with
  every vault write stalled and, on the last pass, held for 900 cycles (``transpose``);
* four one-lane descriptors in the four flights, aborted together by a fifth vault's reset, for
  every lane in every flight (``resets``);
* an APB reset of two pclk cycles (``apb``) and a stride-8 scatter into vault 5 (``latency``).

The lane is now tested where it stands in five of the top's runs. Mutant 6 (the second-flight rule
of one destination and flight) fails ``transpose``, and mutant 9 (bit 2 of one flight's abort mask)
fails ``resets``:

.. code-block:: text

   BENCH FAIL ... copy in flight 0: 0 descriptors not sent and 1 not completed
   four flights on lanes 00011110: 3 aborted and 1 OK

Mutant 101 (the writer's preparation register loaded in every state) changes no output. A
SymbiYosys k-induction proof (``make formal``) shows that the job stays offered from its first
preparation step until taken, that the walk loads only in the ready state, which always follows the
product state, and that the registers already hold the product step's values there. Its two negative
tasks, a widened property and free job words, fail at steps 4 and 5 as they should. The sign-off
command still counts 101 as a survivor, since its own proof cuts the job store away.

.. list-table::
   :header-rows: 1

   * - figure
     - run r10
     - this run
   * - top lines / branches
     - 100% / 99.69%
     - 100% / 100%
   * - lane lines / branches
     - 96.95% / 89.47%
     - 100% / 100%
   * - mutants caught, all modules
     - 28 of 30
     - 30 of 30
   * - mutants caught, control logic
     - 19 of 20
     - 19 of 20, the 20th proved equivalent
   * - top bench simulation time
     - 10.1 s
     - 10.7 s
