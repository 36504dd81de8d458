Four-state run of the top after reset
=====================================

Icarus Verilog 13.0 ran the real top, ``surf_top`` with its default parameters (two lanes,
640 x 480) and the device primitive models of ``tb/prims``, for 120 us from power-on, and
checked that no output pin, no pad output enable and no valid, ready or state flip-flop of any
unit is X or Z once its domain has left reset. Commit e2f00ba (``rtl/`` of 4e67e1f is the same),
in a copy made with ``git archive``:

.. code-block:: sh

   python3 tb/xprop/run_xprop.py            # 1,037 passed, 0 failed
   python3 tb/xprop/run_xprop.py --plant    # planted X reported: 1 passed, 0 failed

Icarus and the RTL
------------------

Icarus 13 does not read the RTL. Its first errors, with ``iverilog -g2012 -s surf_top`` on
``rtl/*.sv`` and ``tb/prims/*.sv``:

=============================================  ===============================================
Construct                                      Message, first places
=============================================  ===============================================
Unpacked-array localparam in a package         ``sorry: unpacked array parameters are not
                                               supported yet`` (``d_pkg`` lines 33, 34, 64, 69)
Assignment pattern with names, ``'{a: x}``     ``syntax error``, ``Malformed statement``
                                               (``atan2_cordic``, ``d_bank_schedule``,
                                               ``d_cell_accumulator``,
                                               ``mem_camera_watchdog``, ``orient_haar``,
                                               ``orient_sequencer``, ``sched_d_stage``)
=============================================  ===============================================

No testbench change gets past a parse error in the design, so ``tb/xprop/run_xprop.py`` has
yosys (0.69, ``read_slang``, ``hierarchy``, ``proc``) elaborate ``rtl/*.sv`` with the port-only
primitives of ``flow/device_prims.sv`` and write it back as Verilog (29.6 MB) into
``build/xprop``; Icarus compiles that with ``tb/prims/*.sv``. The registers, their clocks and
resets and the logic are those of the RTL; names keep the RTL's hierarchy
(``g_lane[0].g_built.u_lane.u_scheduler.state_q``). Three edits are made to the copy:

=============================================  ===============================================
Edit                                           Reason
=============================================  ===============================================
CCU2C ``INJECT1_0/1("NO")`` to ``("NO ")``     Icarus 13 aborts (``eval_tree.cc:570: failed
                                               assertion lv.len() == rv.len()``) comparing the
                                               model's string parameter with ``"YES"``; the
                                               model tests for ``"YES"`` only (2,592
                                               parameters)
Inout port ``= 1'hx`` to ``= 1'bz``            ``read_slang`` writes the RTL's ``1'bz`` as x:
                                               ``cam_scl_io``, ``cam_sda_io``,
                                               ``ft_wakeup_n_io`` (a first run failed on them)
``$bwmux`` cells (21)                          not written out by ``write_verilog``; their
                                               model is yosys's own ``simlib.v`` (``-l``)
=============================================  ===============================================

The copy differs from an RTL simulation in one way that matters here: each ``if`` and ``case``
is a multiplexer, and an X select gives X wherever the inputs differ, where an RTL simulator's
``if`` takes the else branch and ``case`` the default. The run is therefore more pessimistic
than an RTL run (closer to a gate-level run). The device is less strict than either: its
configuration clears every flip-flop, so a register without a reset starts at 0, not X.

Stimulus
--------

==============================  ======================================================
Input                           Drive
==============================  ======================================================
clk_osc_i                       25 MHz
ft_clk_i                        100 MHz
cam0..3_pclk_i                  24 MHz at -180, +120, +200 and -60 ppm, phases 0.3 to
                                5.4 ns
rst_ext_n_i                     1, then 0 from 1 ns (an edge for every asynchronous
                                reset, as at power-on), 1 from 801 ns
cam*_d_i, cam*_fv_i, cam*_lv_i  0
ft_txe_n_i, ft_rxf_n_i          1 (no room to write, nothing to read)
sdram_dq_io                     not driven, no pull: a released pad reads Z
ft_data_io, ft_be_io            not driven, no pull
cam_scl_io, cam_sda_io          pull-up, as on the board
ft_wakeup_n_io                  pull-up, as on the board
==============================  ======================================================

Checks
------

Each probe checks its signal on its own clock: once its reset has been high at 8 falling edges
in a row, the next rising edge must show no X or Z bit; after that, no rising edge up to the
end of the run may show one (the first is reported with its time). A reset never released
fails the first check.

=========================================  ======  ===========================================
Probes                                     Checks  Clock and reset
=========================================  ======  ===========================================
437 valid, ready and state flip-flops      874     of the register's always block; for a
                                                   register without a reset, the commonest
                                                   reset of its instance on the same clock
68 pad output enables (TRELLIS_IO T)       136     clk_i of the pad's io_bidir_reg; sdr reset
                                                   (32 SDRAM DQ), ft reset (32 data, 4 byte
                                                   enables)
13 groups of output pins                   26      core: led_o, cam_trigger_o, cam_reset_n_o,
                                                   cam_standby_o, cam_scl_io, cam_sda_io;
                                                   sdr: every SDRAM pin; ft: the strobes,
                                                   siwu, reset and wakeup
SDRAM initialized at the end               1       sdram_ready of the top at 120 us
=========================================  ======  ===========================================

The flip-flops are those whose last name part contains valid, ready or state. Their list,
``tb/xprop/probes.svh``, is generated by ``run_xprop.py --update-probes`` from the netlist and
committed; each run generates it again and fails if the committed list differs. Waived, with the
reason printed by each run: ``u_o_datapath.u_engine.u_finish.second_valid_q`` of both lanes, a
payload bit of the orientation result (second window found), loaded with the result, read only with
``result_push_o``, and without a reset, so unknown until the first keypoint. A first run (20 us, on
the RTL of that hour, before the waiver and the inout edit) failed on it and on the three inout
pins; the lane does not use the second window in release 1. Resetting the register, or naming it
without ``valid``, would remove the waiver.

Results
-------

==============================  ===========================================================
Item                            Figure
==============================  ===========================================================
Reset releases                  sdr 817.5 ns, core 823.6 ns, ft 825.0 ns, lanes 869.1 ns,
                                pix0..3 896.3 to 901.3 ns
SDRAM ready                     101,977 ns (SDRAM_INIT_WAIT 13,400 cycles of clk_sdr)
Checks                          1,037 passed, 0 failed (518 probes, two checks each, and
                                the SDRAM check); on cb5baa7 (two probes fewer) 1,033
                                passed, 0 failed
Wall time                       yosys 30 s, iverilog 973 s, vvp 454 s (24 min) with two
                                runs on three shared cores; the cb5baa7 run took 71 min
                                on a machine loaded to 28 on 15 cores
==============================  ===========================================================

Planted fault
-------------

``--plant`` removes the reset value of the SDRAM controller's state register
(``state_q <= STATE_INIT_WAIT`` in ``sdram_ctrl``) in a copy of ``rtl/`` and runs the same
checks on it; it passes only if a check fails on ``u_memory_system.u_ctrl.state_q``. On e2f00ba
the planted run failed 92 checks (909 passed; 905 and 92 on cb5baa7), among them
``u_memory_system.u_ctrl.state_q = xxxx became unknown at 892.5 ns``, then the SDRAM pins, the
ring manager's, dispatcher's and lane schedulers' states and ``SDRAM not ready (x) at the end
of the run``.

Release run of 84ec143
----------------------

``make xprop`` ran in the release run of the 1.0 candidate 84ec143 (``make full`` in a clean
clone): 1,037 passed, 0 failed, with the same probe list (``--update-probes`` on 60bdd63 wrote
the committed list again unchanged, 505 probes) and the same waived payload bit; the Icarus
simulation took 4,632 s on the loaded machine. The planted run failed 92 checks (912 passed) and
reported ``u_memory_system.u_ctrl.state_q``: 1 passed, 0 failed.

Runs of 442c7b0 and 3bfc1a5
---------------------------

``make xprop`` in the checkouts of 8f3173a (``rtl/`` as in 442c7b0, the flip-flop cut) and
3bfc1a5 (the memory system's cones), at low priority beside place-and-route runs: 1,037 passed,
0 failed on each, the same probe list and the same waived payload bit; the planted run failed 92
checks (912 passed) and reported ``u_memory_system.u_ctrl.state_q`` on each (1 passed, 0
failed). Wall time 1,080 and 1,171 s (Icarus compile 820 and 815 s).

Not covered
-----------

- Traffic: the pins stay idle, so only the reset states, the SDRAM initialization and
  refresh, and the idle loops run; no frame, list, replay or soft reset.
- One set of clock phases and frequencies; Verilator runs all top-level scenarios two-state.
- The flip-flops of data paths (names without valid, ready or state) are not probed.
