.. ===========================================================================
.. edge_seq.rst -- edge sequencer unit
.. ===========================================================================

5.7 Edge sequencer
------------------

``jp_edge_seq`` turns the two edge positions of each channel into the level
and fine code of its two legs, half-carrier by half-carrier. Output 2c is leg
A of channel c and output 2c + 1 is leg B. ``pwm_level[i]`` and
``pwm_fine[4i+3:4i]`` leave the block straight from registers.

Half-carriers. The carrier of channel c has 64 cycles and lags channel 0 by
4c cycles. Each half has 32 cycles and starts at frame_cyc mod 32 = 4c. A
half that starts in an even sub-frame (frame_cyc / 32) is rising and one that
starts in an odd sub-frame is falling. A frame has 88 sub-frames, so the
pattern runs on across frame boundaries. The start of a rising half, at
frame_cyc mod 64 = 4c, is the channel's carrier boundary.

Edge positions. ``jp_correct`` raises ``edge_load`` at
frame_cyc mod 32 = 4c + 4 (mod 32) with ``edge_chan`` = c. The unit keeps the
two positions in a register per leg, and at the end of the last cycle before
a half starts it copies them into the half's own register. A half starting at
frame_cyc = F therefore uses the last load for its channel in a cycle up to
F - 2, which on the schedule is the load at F - 28. The position p counts
fine steps of 1/16 cycle from the start of the half, from 0 to 512. The leg
is defined over the half as shown below.

=============== ========================= ========================= ==================
Half            Before p                  From p                    p = 512
=============== ========================= ========================= ==================
rising          1                         0                         1 for the half
falling         0                         1                         0 for the half
=============== ========================= ========================= ==================

So p = 0 gives 0 for a rising half and 1 for a falling half, and p = 512
gives no edge.

Levels and fine codes. The edge lies in cycle p / 16 of the half, at fine
step p mod 16. ``pwm_level`` shows the leg's value at the last fine step of
each cycle. When ``pwm_level[i]`` changes, ``pwm_fine[4i+3:4i]`` takes the
fine step from which the new level holds to the end of that cycle, which is
p mod 16 in the edge's cycle and 0 for a change at the start of a half. In
every other cycle the fine code holds. The level and fine code of cycle j of
the half that starts at frame_cyc = F are at the port in the cycle with
frame_cyc = F + j + 1 (mod 2816), so the latency from the half's first cycle
to the port is one cycle.

A half that starts with a change of level (a falling half after a rising half
with p = 512, or a rising half after a falling half with p = 512) and has
p = 1 to 15 would need two changes in its first cycle. The outputs carry one
change per cycle, so the level is kept and the pulse of p fine steps is
dropped. ``jp_correct`` produces no position from 1 to 15 (section 5.6), so
this case does not arise in the block.

Safe state. In the last cycle before each rising half the unit samples
``out_enable``. If it is low, the channel enters the safe state for the whole
carrier, with both legs 0 and both fine codes 0 from the port cycle at
frame_cyc = F + 1 of that half. If it is high, the channel leaves the safe
state at the same point, and a leg whose rising half has p of 16 or more shows a
change to 1 with fine code 0 there. ``out_enable`` is ``CTRL.OUT_EN`` AND
``coef_valid`` (section 5.8), so every channel stays in the safe state after
a core reset until a page swap has completed. After a core reset, a channel
that leaves the safe state before its first edge register load uses the
positions loaded before the reset for that half.

Reset. The output registers are also cleared asynchronously by the port
``rst_core_n`` (port ``rst_port_n`` of the unit), so every output goes low as
soon as the port is asserted, without a clock. The synchronized reset sets
every channel to the safe state. ``rst_core_n`` must be low for at least two
rising edges of ``clk_core``. A shorter pulse clears the outputs at once,
but the output registers may load one more cycle of the running half before
the synchronized reset arrives.

Verification. ``tests/unit/run_edge_seq.sh`` runs the unit with
``jp_reset_sync`` and ``jp_sched`` and compares ``frame_cyc``, ``pwm_level``
and ``pwm_fine`` with the cycle model ``jp_model.edge_seq`` in every cycle,
over three seeded runs of 12,000 cycles. The positions include 0, 1, 15, 16,
255, 496, 511 and 512, and the runs include missed and extra loads, one-cycle
pulses of ``out_enable`` and three resets of 2 to 12 cycles in mid-traffic.
The script runs Verilator, or Icarus in four states with the argument
``icarus``.
