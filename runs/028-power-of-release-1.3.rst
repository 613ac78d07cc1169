Power of release 1.3
====================

Release 2.0 must draw at most 85.0 mW on the workload run, 15% below release 1.3's 100.43 mW. This record finds
where release 1.3's power goes, before any RTL change.

The figures come from sign-off's power check of the base revision in the release 1.3 run (commit 8d31656, clean
checkout, ``make signoff``), read by ``scripts/power_breakdown.py`` from the check's per-instance table and the
workload activity it was computed with. A flop counts as gated when its clock pin toggles on fewer than 90% of
``clk``'s edges in the workload.

By class
--------

.. code-block:: text

   total 100.43 mW, clk at 153.61 MHz in the workload
   class                              cells       mW
   flops, ungated leaves               7438    50.76
   combinational                     107868    20.39
   clock tree, leaves                  1103    14.72
   clock tree, upper levels             269     7.56
   flops, gated leaves                 5894     5.78
   clock tree, gated leaves             872     0.63
   clock tree, below gates              207     0.32
   clock gates                           90     0.24
   macros                                 8     0.04

The 5,894 flops behind the 90 gates of release 1.3 (tap banks, delay line, notch state, decision history and
capture registers) cost 1.0 uW each, and their 1,079 buffers below the gates 0.95 mW in all. The other 7,438
flops cost 6.8 uW each, and the 1,103 ungated leaf buffers that clock them 13.3 uW each, about 2.0 uW a flop.
The store's write-hold registers show what a flop costs when it never loads: 512 flops at 5.7 uW each, with a
bit changing on 0.2% of the cycles. The clock pin, not the data, sets the register power.

By unit
-------

.. code-block:: text

   unit              flops mW  gates mW   comb mW
   cmul                 25.01      0.00     11.97
   ffe                   8.44      0.14      3.12
   store                 8.16      0.02      0.02
   dfe                   5.76      0.05      1.28
   ctrl                  5.32      0.00      0.06
   notch                 3.05      0.03      0.74
   top                   0.00      0.00      3.20
   spares                0.72      0.00      0.00

By register group
-----------------

``clocked`` is the share of edges that reach the group's clock pins. ``changes`` is the highest share of cycles
in which one bit of the group changes, a lower bound on the share of cycles in which the group loads a new value.

.. code-block:: text

   register group                                flops      mW  clocked  changes
   u_cmul.g_mul.g_nibble.re                        680    4.94    1.000    0.224
   u_cmul.g_mul.g_nibble.im                        680    4.94    1.000    0.231
   u_store.write_hold                              512    2.91    1.000    0.002
   u_store.launch_data                             512    2.74    1.000    0.002
   u_cmul.p_q                                      264    2.27    1.000    0.195
   u_cmul.p_i                                      264    2.13    1.000    0.199
   u_ffe.g_tap.held_q                             1152    1.73    0.029    0.014
   u_ffe.g_tap.held_i                             1152    1.70    0.029    0.014
   u_cmul.g_mul.re_lo                              208    1.56    1.000    0.225
   u_cmul.g_mul.im_lo                              208    1.54    1.000    0.228
   u_cmul.g_mul.re_hi                              200    1.54    1.000    0.224
   u_cmul.g_mul.im_hi                              200    1.50    1.000    0.222
   u_cmul.g_mul.bi                                 128    0.95    1.000    0.213
   u_cmul.g_mul.aq                                 128    0.94    1.000    0.197
   u_cmul.g_mul.bq                                 128    0.93    1.000    0.207
   u_cmul.g_mul.ai                                 128    0.89    1.000    0.215
   u_ffe.acc_b_q                                    76    0.50    1.000    0.098
   u_ffe.acc_b_i                                    76    0.50    1.000    0.098
   u_store.read_word                                64    0.42    1.000    0.002
   u_ctrl.bus_rdata                                 64    0.38    1.000    0.002
   u_store.launch_addr                              64    0.37    1.000    0.004
   u_ctrl.notch_written                             64    0.36    1.000    0.000
   u_ctrl.notch_saved                               64    0.34    1.000    0.000
   u_ctrl.request_data                              64    0.33    1.000    0.004
   u_store.request_wdata                            64    0.33    1.000    0.002
   u_dfe.feedback_i                                 48    0.28    1.000    0.118
   u_ctrl.error_sum                                 40    0.25    1.000    0.011
   u_ctrl.errsum                                    40    0.25    1.000    0.000

The groups are summed over both lanes. The full list comes from the script with ``--groups 200``.

Cause
-----

Three kinds of register clock on every edge without need:

* The multiplier array's four stages (3,360 flops, 25.0 mW). The operands are read in frame cycles 0 to 14, and
  in cycles 15 to 29 the selects hold cycle 0's sources, so the operand registers keep taking them and the
  stages behind keep multiplying them. No product of those cycles is read.
* The store's launch, write-hold, read and request registers (1,256 flops, 7.3 mW), which load at burst ends
  and on register accesses, a few cycles a burst.
* The controller's statistics, status, request and page registers, the first-sample copy and the burst settings
  (526 flops, 3.2 mW), which load once a symbol or once a burst, and the FFE's filter sums and the DFE's feedback
  sum and output (456 flops, 2.8 mW), which load in fewer than a third of the cycles.

Fixes
-----

The savings below take 5.7 uW a flop and 2.0 uW of leaf buffers for every cycle that a gate is closed, and the
share of closed cycles at the workload's rate.

================================================ ======= ============ ===========
Fix                                              Flops   Closed       Saving
================================================ ======= ============ ===========
gates on the multiplier array's four stages      3,360   half         10.4 mW
gates on the store's launch, hold, read, request 1,256   over 99%     7.7 mW
gates on the controller's rare registers         526     about 95%    3.1 mW
gates on the FFE filter sums                     304     about 70%    1.3 mW
gates on the DFE feedback sum and output         152     about 80%    0.8 mW
new gates, 74 at 2.7 uW                                               -0.2 mW
================================================ ======= ============ ===========

Together about 23 mW, which gives about 77 mW against the 85.0 mW budget. The multiplier and store gates alone
give about 18 mW. The plan's section "Power" lists the gates, their enables and what is left ungated.

Rejected or held back:

* A leaf fanout of 8 instead of 7 would save about an eighth of the ungated leaves, under 1.5 mW once the gates
  are in, and would leave no leaf with a free load for the guard revision's flops.
* A downsizing step after routing could reach part of the 20.4 mW of logic, but the array's logic falls with its
  operands anyway. It is held back unless the gates fall short.
* Operand isolation of the multipliers' inputs is what the operand gate does, so no separate step is needed.

What was not checked
--------------------

The ``changes`` column is a lower bound, since the activity gives each bit's toggles and not how often a group
loads at all. The savings are estimates from release 1.3's per-flop figures. Sign-off's power check on the
routed netlist measures each step.
