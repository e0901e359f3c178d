Testbench speed and the coefficient clock gates
===============================================

The first build of the top-level bench ran at 1.8 to 2.0 us of simulated time per second in Verilator, so its twelve runs needed several minutes against the 40 s that the sign-off's mutant and gate-level runs allow. A profile of the idle run (callgrind, 45 s) put 58% of all instructions in the evaluation of the scheduler's triggers, one for each clock edge in the design. The tile then had one clock gate for each coefficient word, 336 a tile and 2,688 in the top.

.. code-block:: text

   2,603,392,896 (44.53%)  Vtse_tb___024root___eval_triggers_vec__act__0
     770,355,456 (13.18%)  Vtse_tb___024root___eval_triggers_vec__act__1

A build with an ordinary enable in place of each word's gate ran the idle run at 43.5 us/s. The lane's bank now has one gate, opened by any write to the lane, and each word a load enable. Coefficients are written only between packets, so the bank clocks stay stopped during packets as before, and only the load multiplexers are added.

.. list-table::
   :header-rows: 1

   * - coefficient gating
     - gated clocks in the top
     - idle run
     - workload run
   * - one gate a word
     - 2,688
     - 1.98 us/s
     - 1.75 us/s
   * - one gate a lane
     - 128
     - 28.9 us/s
     - 13.4 us/s

All twelve runs together then took 30 to 33 s on a loaded machine, and the sign-off's bench check 58 to 62 s with its build.
