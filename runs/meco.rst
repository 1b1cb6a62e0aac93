.. ===========================================================================
.. meco.rst -- runs of the CLIP metal-only change, release 1.3
.. ===========================================================================

=====================================
CLIP metal-only change, runs M1 to M5
=====================================

Release 1.3 adds the CLIP register (specification, section 11) by a
metal-only change on release 1.2's kit-update ECO database
(``build/jargeau_pwm/eco/10_eco.odb``, SHA-256 2694261997d6...ed34, run
P24). The runs below took the change from its sources to a trial of the
whole level. None of them is a sign-off of the level: its routing stage is
still open.

1. Sources, runs M1 and M2
==========================

Run M1 is ``make meco-change THREADS=4`` on the sources of commit 3d7cd9d.
It mapped the two change modules onto the spares within reach, bound them
(130 spares, 392 connections, 10 splices, 121 new nets), rebuilt the
committed change list equal to itself, proved the bound spares equal to
the modules and the spliced flops' old D logic, and timed every tapped net
and spliced pin on release 1.2's database:

::

    # 75 items, 0 do not fit, worst margin 0.352 ns

Run M2 is ``signoff run signoff/jargeau_pwm_meco.toml --only
lock,design,bench,coverage,mutants --out build/signoff_ci_meco -j 4`` on
the same sources:

::

    PASS  bench        11 of 11 items passed
    PASS  coverage     3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    SIGNOFF PARTIAL jargeau_pwm_meco (not signed off): 5 passed

The patched RTL's coverage is 97.7% of lines and 97.1% of branches, with
every line and branch of ``jp_clip_flags`` and the CLIP lines of
``jp_cfg_regs`` reached. Mutants: 29 of 30 and 19 of 20 caught; the two
survivors are release 1.2's (numbers 26 and 92 of this draw, in
``jp_sync2`` and ``jp_corr_table``).

2. First trial of the whole level, run M3
=========================================

The stage ``eco/11_meco.tcl`` had not yet routed the whole list, so run M3
routed change list v1 (commit 3d7cd9d) with the router's incremental mode
on a copy of release 1.2's database: the steps that
``eco/meco_trial_route.tcl`` now holds, run from a scratch copy of them at
4 threads (1,099 s). The router ended with no marker:

::

    [INFO DRT-0199]   Number of violations = 0.

The whole sign-off of the level then ran on that database and its GDS
(a copy of signoff/jargeau_pwm_meco.toml naming them, ``-j 4``, 2,202 s):

::

    FAIL  equiv        5 of 6 items passed
            fail registers: 9 of 6363 registers' next states differ from the synthesised netlist
            note: 9 registers of the synthesised netlist have no partner: u_clip_flags.clear_seen, ...
    PASS  frozen       7 of 7 items passed
    FAIL  antenna      0 of 1 items passed
            fail nets: 8 nets break an antenna rule: clip_clear_req on Metal4 at spare_g24_nand2_2_2/B
            (ratio 328.15, at most 200.00), ... clip_clear_mask_4 on Metal4 at spare_farrow_inv_1_15/A
            (ratio 571.43, at most 200.00) and 5 more
    FAIL  electrical   13 of 19 items passed
            fail fanout/func/slow_1p08V_125C: 5 pins over; worst place8079/X 13 (at most 8), place8075/X 11
    PASS  slack        39 of 39 items passed
    SIGNOFF FAIL meco_hedge (not signed off): 27 passed; failed: equiv, antenna, electrical, record

It answered the two questions that the plan asks of a first trial. The
frozen check, base_layers among its items, passes with retied spares: the
change adds, removes, moves and resizes no cell. Equivalence does not pair
a spare flop with the RTL's flag register, since it pairs registers by
name. Slack at every corner and mode, LVS, the kit's DRC deck, routing,
gate-level simulation (22 of 22), the bench and power passed. Setup was
+0.138 ns and hold +0.084 ns, release 1.2's ECO figures, so the change's
own paths do not bind. The router moved the wires of 100 nets that the
change does not touch (a comparison of the DEF nets' routing statements),
76 of them clock nets, where the vias at pins moved.

3. Causes and fixes, runs M4 and M5
===================================

The three failures had three causes.

- Fanout. The taps of ``frame_cyc[3]`` and ``frame_cyc[4]`` and of the read
  state bit, and two nets of the mapping, drove 9 to 13 loads. A spare
  cannot be buffered after binding, so the generator now takes the nearest
  branch with room for a tap's loads, those three signals come through a
  spare sg13g2_buf_4, and the mapping buffers to 8 loads.
- Register names. ``eco/name_flags.py`` renames the nine new registers of
  the patched netlist, sign-off's reference, after the spare flops that
  hold them. With that alone (run M4, equiv only on run M3's database)
  the registers were paired, and 18 of them differed.
- Unreachable states. The check compares next states for every value of
  the state flops. The first decode took ``aw_addr`` alone for a write and
  left the write bit out of the read data, which the RTL's address select
  and read branch include. Where both one-hot bits are high, the two
  differ. The decode now follows the RTL term by term.

Run M5 is change list v3 (commit 591c984): ``make meco-change`` rebuilt it
(147 spares, 439 connections, 10 splices, 138 new nets; 75 items, worst
margin +0.352 ns), and equivalence ran on the change connected without
routing:

::

    PASS  equiv        6 of 6 items passed, 18 s

The same steps as run M3 then routed change list v3 at 8 threads (709 s):
no router marker, 289 changed nets, and 104 untouched nets moved. The
antenna check of that route found the same kind of fault as run M3:

::

    [INFO ANT-0002] Found 8 net violations.

The whole sign-off of the level then ran on that route (a copy of
signoff/jargeau_pwm_meco.toml naming its database and GDS, ``-j 6``,
1,657 s):

::

    PASS  equiv        6 of 6 items passed
    FAIL  antenna      0 of 1 items passed
            fail nets: 8 nets break an antenna rule: clip_clear_req on Metal3 at spare_g24_nand2_2_2/B
            (ratio 333.64, at most 200.00), ... clip_clear_mask_6 on Metal4 at spare_farrow_inv_1_9/A
            (ratio 599.01, at most 200.00) and 5 more
    PASS  frozen       7 of 7 items passed
    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    SIGNOFF FAIL meco_m5 (not signed off): 29 passed; failed: antenna, record

Every check but the antenna check passed; record failed only because the
copy's name has no row in runs/signoff.csv. Setup was +0.138 ns and hold
+0.083 ns (release 1.2's ECO: +0.139 and +0.084 ns), power 42.266 mW
(42.203 mW), and the cell area 766,760 um2, unchanged.

The before-and-after figures of the trials are below.

=============================== ============== ============== ==============
Figure                          Release 1.2    Trial M3 (v1)  Trial M5 (v3)
                                ECO, run P23
=============================== ============== ============== ==============
sign-off checks passed          30             27             29
equiv                           pass           9 registers    pass
nets over 8 loads               0              5              0
antenna nets over the ratio     0              8              8
untouched nets moved            n/a            100            104
setup, slow (ns)                +0.139         +0.138         +0.138
hold, fast (ns)                 +0.084         +0.084         +0.083
power (mW)                      42.203         42.267         42.266
=============================== ============== ============== ==============

4. Open
=======

- Antennas. The long nets between the sites cross about 1,650 um, partly
  on Metal4, and end on drive-1 gate inputs. A diode may not be added.
  ``repair_antennas -jumper_only`` after the incremental global route found
  11 violations but inserted no jumper, since the database's other nets
  are routed in detail (GRT-0121). Guides of those nets on Metal5 for
  their long spans (the router follows a net's guides), or a jumper pass
  in the stage's scratch session, where only the changed nets are routed,
  is the next step.
- Untouched nets. The stage ``eco/11_meco.tcl`` holds every untouched net
  as special wires in a scratch session from DEF and routes the changed
  nets alone, in rounds of two router iterations; an antenna net is routed
  again with Metal2 and Metal3 nearly closed to the global router. On the
  one-flag trial list (104 connections, 34 new nets) it ended with no
  router marker and no antenna violation in 2,354 s at 6 threads, changing
  only Metal1 to Metal5 and Via1 to Via4, but released 67 untouched nets,
  61 of them with new wires (17 spare tie nets, no clock net). On change
  list v3 it diverged: the released nets grew each round (117, 259, 357,
  443) and the run was stopped after 72 minutes, without a database. The
  router chooses pin access without seeing held wires, so new pins in the
  dense Farrow cluster meet their neighbours. The routing method must
  change for this change list: for example, the cluster's tie nets routed
  with the changed nets and counted as touched, or the incremental route
  of the trials with its moved nets counted.
- The level's sign-off, its views and own checks, and the release run.
