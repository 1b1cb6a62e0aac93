.. ===========================================================================
.. bench.rst -- testbench, coverage and mutants record
.. ===========================================================================

==============================
Testbench, coverage, mutants
==============================

The self-checking testbench ``tb/jargeau_pwm_tb.sv`` has eight runs, listed
in design.json. The figures below come from
``signoff run signoff/jargeau_pwm.toml --only design,bench,coverage,mutants``
at commit 306fa6d (out folder ``build/signoff_mut2``).

1. Results
==========

The results of that run are listed below.

============== =================================== ===========================
Check          Figure                              Bar
============== =================================== ===========================
design         14 of 14 items                      all
bench          8 of 8 runs pass, 23.9 s together   all, under 40 s
cycles/update  4                                   at most 4
rail to edge   14 cycles (10 for channel 2r)       at most 16
coverage       lines 96.3%, branches 94.8%         90% each
mutants, all   29 of 30                            26 of 30
mutants, ctrl  19 of 20                            14 of 20
============== =================================== ===========================

The bit-exact run ``test=workload`` compares 5,632 sub-frames of all eight
channels (45,056 half-carriers) with the reference model's case in every
cycle. Gate-level runs of the synthesized netlist passed from three random
starts and from all ones before commit 9b61701. They have not been rerun
since, and the final netlist has not been simulated.

2. Survivors
============

Each surviving mutant was examined, and neither can change an output.

========= ============================================== ==========================================
Mutant    Change                                         Why no output changes
========= ============================================== ==========================================
25        reset value of the rail toggle synchronizer's  ``new_word`` is held off until a settle
          output inverted (rtl/jp_sync2.sv line 15)      count reaches 3, and the inverted value
                                                         is gone by the second cycle after reset.
                                                         A Yosys sat proof (k-induction, length 3)
                                                         shows ``new_word`` equal in every cycle.
92        ``u_table_a.busy`` stuck at 0                  The window access is repeated in cycles
          (rtl/jp_corr_table.sv line 32)                 without a data-path read, on the same
                                                         word and mask. The data path uses the
                                                         table word only in phase 3. A random
                                                         simulation of 400,000 accesses over
                                                         4.29 M cycles showed no difference at the
                                                         window handshake, its read data or the
                                                         phase-3 word.
========= ============================================== ==========================================

Mutant 23 (``u_recip.rail_load`` inverted) survived the first draw. The
``rail_step`` and ``rail_low`` runs now lock the rail clock to the core
clock, compute the cycle in which each rail's first decimated word appears,
and check the exact edge-register load that carries it, so it is caught.

3. Known weaknesses
===================

The ramps of ``rail_low`` reach 57 of the 65 reciprocal seeds. A finer ramp
reached all 65, but then mutant 100 (``newest`` not updated in
``jp_rail_fir``) survived, because the RAIL register reads are checked only
within 64 codes after the ramps. An exact decimation reference in the bench
would allow both. The ``rail_step`` and ``rail_low`` runs use a rail clock
locked to the core clock. The other six runs use a free-running one. The
assertion in ``jp_correct`` on the reciprocal schedule fails at the first
edge of an all-ones start, before the reset has reached the unit, so the
mutants check starts its runs from zeros only.
