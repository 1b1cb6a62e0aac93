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

4. Exact rail reference and all-ones starts (21 December 2026)
==============================================================

The figures of this section come from
``signoff run signoff/jargeau_pwm.toml --only bench,coverage,mutants --out
/var/cache/jargeau_pwm/work/bench/so -j 3`` at commit 140e206 (signoff 1.6d,
Verilator 5.046). The design check passed 14 of 14 items in a separate
``--only design`` run at the same commit. Gate-level simulation and the power
check were not run.

4.1 Changes
-----------

The bench holds a reference of the rail decimation,
``tb/jp_tb_rail_reference.sv``. It runs the four CIC decimators of the block
specification, section 5.5.1, on the rail bits that the block samples, behind
its own copy of the rail reset synchronizer. It runs the word capture and the
decimating filters of section 5.5.2 on the core clock. Each RAIL read must
equal the reference's value in one of the four core cycles in which the read
may sample the register. The expected words and tolerances of the earlier
checks still apply on top of that.

The ramps of ``rail_low`` now step 96 codes per CIC word, so that each filter
output moves by about 192 codes, less than the 256 codes of a seed entry.
Each ramp starts 36 words below its rail's range, because after a step the
filter output meets the ramp about 32 words late, and rail 3 runs on to 25088
so that it meets the last entry. All four RAIL registers are read after every
word, once rail 3's new value has landed.

The block's assertions are switched off at time 0 and on again two core
edges after the first release of ``rst_core_n``, when the core reset has
passed its synchronizer. ``power_up`` starts the core once the rail reset has
cleared the CIC, so that a toggle held from the start state does not hand
the core a word. Every run in design.json carries ``+verilator+rand+reset+1``
and starts from all ones.

4.2 Start state in sign-off
---------------------------

The bench check builds with ``--x-initial unique --x-assign unique`` and runs
each plusargs entry with ``+verilator+seed+1`` and no start argument, which
gives a start of zeros. The entry's own ``+verilator+rand+reset+1`` therefore
makes it start from all ones. Gate-level runs add their own start argument
after the entry's, and the last one counts (checked on a small Verilator
model). The mutants check runs the unmutated bench twice, with the entry's
arguments alone and then with ``+verilator+rand+reset+1`` added, and runs
every mutant with ``+verilator+rand+reset+1``. Before this change the first
of those passes started from zeros, but the mutant runs already started from
all ones. All 53 mutant runs of the run of section 1 (commit 306fa6d) carry
the argument, and so do all 159 of this run. The mutated RTL holds no
assertions, so the assertion in ``jp_correct`` never stopped a mutant run.
The statement in section 3 that the mutants check starts from zeros only is
wrong.

4.3 Results
-----------

The results of the run are listed below.

============== ===================================== ===========================
Check          Figure                                Bar
============== ===================================== ===========================
bench          8 of 8 runs pass from all ones        all
bench time     19.7 s by sign-off, 22.6 s wall       under 40 s
cycles/update  4                                     at most 4
rail to edge   14 cycles                             at most 16
coverage       lines 97.7%, branches 97.0%           90% each
mutants, all   29 of 30 (2 proved equivalent)        26 of 30
mutants, ctrl  19 of 20 (1 set aside)                14 of 20
============== ===================================== ===========================

Lines are 1,176 of 1,204 and branches 518 of 534, against 1,160 and 506 at
commit 306fa6d. The draw of mutants is the same as in section 1, and so are
the two survivors of section 2. The bench wall time is the sum of the
Verilator wall times in the eight run logs.

In ``rail_low`` 484 of 484 RAIL reads during the ramps equal the reference,
and the values read meet 65 of 65 seed entries of the reciprocal (57 before).
The coverage check agrees. It lists no unreached line of ``jp_recip``, where
the run of section 1 listed 8 seed entries. Mutant 100
(``newest`` never updated in ``jp_rail_fir``) is caught by ``rail_low``. Its
first missed check is at ramp word 1, where RAIL0 reads 16385 against 16384 of
the reference, a difference that a tolerance of 64 codes would pass.

4.4 Checks seen to fail
-----------------------

Each new check was run once on an input that it must refuse. The runs are
listed below. Each used a scratch build of the bench with sign-off's
Verilator options, outside the repository.

=============================== ============================================= ===============================
Check                           Bad input                                     Result
=============================== ============================================= ===============================
assertions from all ones        bench of commit ba24995 (no switch-off),      assertion in ``jp_correct``
                                ``rail_low`` from all ones                    at 5 ns, run stops
assertion still judged after    scratch copy of ``jp_recip.sv`` with          assertion in ``jp_correct``
the switch-on                   ``recip_load`` one cycle early,               at 530 ns, run stops
                                ``axi_order``
seed entries reached            the earlier ramp (128 codes per word, no      57 of 65, BENCH FAIL
                                lead), ``rail_low``
exact RAIL reads                mutant 100 of the sign-off run                caught by ``rail_low``
=============================== ============================================= ===============================

The reference was also compared with the block's ``rail_value`` in every core
cycle by a probe that reached inside the block, in a scratch copy of the bench
only, since the bench itself does not reach inside ``dut``. Over the eight
runs from zeros, from all ones and from two random starts no cycle differed
once the core reset had acted. A first version that let the core run before
the rail reset had cleared the CIC differed for 1,408 cycles of rail 1 in
``workload`` and ``rail_reset`` from all ones, because the block took one more
word. ``power_up`` was changed for that reason.

4.5 Open points
---------------

The run names now carry the start argument (``test=workload,verilator+rand+reset+1``).
The power check finds its workload run by name and was not rerun, so its
activity now comes from an all-ones start. Gate-level simulation was not
rerun. No sign-off run starts from zeros any more. The eight runs of the
scratch build at commit 140e206 passed from zeros as well, with 65 of 65 seed
entries in ``rail_low``.

5. RTL of commit 40a7b22
========================

Commit 40a7b22 mends two faults of the RTL (design review, section 5): the
swap lost by a core reset just after it is taken, and the rail value
written at a phase that ``clk_rail`` sets. The locked bench's rail step
test now reports the rail-to-edge latency from the load of the decimated
rail register. The figures below come from ``signoff run
signoff/jargeau_pwm.toml --only lock,design,bench,coverage,mutants --out
build/so_front -j 6`` on the working tree of that commit (signoff 1.6d,
Verilator 5.046).

============== ===================================== ===========================
Check          Figure                                Bar
============== ===================================== ===========================
bench          8 of 8 runs pass from all ones        all
cycles/update  4                                     at most 4
rail to edge   44 cycles, from the former rule       at most 16
coverage       lines 97.6%, branches 96.9%           90% each
mutants, all   28 of 30 (2 proved equivalent)        85%
mutants, ctrl  19 of 20 (1 set aside)                70%
============== ===================================== ===========================

Lines are 1,197 of 1,227 and branches 529 of 546. The bench computes the
cycle of a new decimated value from the rule that held before the commit,
the FIR output 141 + 128 r cycles after the toggle. The value now waits for
its write point, 28 to 30 cycles later in the ``rail_step`` scenario, so
the bench's figure stays at 44 cycles while the edge register loads at the
cycle that the bench expects. The latency from the decimated rail register
is 11 and 15 cycles, checked at every phase by the unit test of the rail
units (specification, section 5.5.4). The row stays in signoff/pending.

Mutant 23 (``u_recip.rail_load`` inverted) survives the locked bench again.
With it, the rail register loads in every cycle but its own. The sign-off
draw ran it with ``test=workload`` alone. Why ``rail_step`` no longer
catches it was not worked out. Run by hand with ``test=rail_step`` it also
passed (BENCH PASS, 44 cycles). The rail unit test catches it: on a copy
with the line inverted, 20 of its checks fail (5231 failed items), the
first being rail 0's value 16357, which its rail register did not load in
its first cycle. Mutants 25 and 92 are those of section 2.

6. Locked bench of commit 17945b5
=================================

Commit 17945b5 takes the locked bench whose rail step test counts the
rail-to-edge latency from the decimated rail register's write point, one
cycle before the rail register load (specification, section 5.5.2), to the
edge register load. Its checks and stimulus are those of section 5. The
figures below come from CI at commit 9b3ee33 (``signoff run
signoff/jargeau_pwm.toml --only lock,design,bench,coverage,mutants --out
build/signoff_ci -j 4`` in a fresh clone, signoff 1.6d, Verilator 5.046).

============== ===================================== ===========================
Check          Figure                                Bar
============== ===================================== ===========================
bench          13 of 13 items                        all
cycles/update  4                                     at most 4
rail to edge   15 cycles                             at most 16
coverage       lines 97.6%, branches 96.9%           90% each
mutants, all   28 of 30 (2 proved equivalent)        85%
mutants, ctrl  19 of 20 (1 set aside)                70%
============== ===================================== ===========================

The bench's 15 cycles equal the latency that the rail unit test gives at
every ``clk_rail`` phase. Mutant 23 (``u_recip.rail_load`` inverted) still
survives the bench. The rail unit test, unchanged since section 5, catches
it there. Mutants 25 and 92 are those of section 2.
