# =============================================================================
# model.patch -- CLIP saturation flags in the copy of the model
# =============================================================================
#
# Applied with patch -p1 from the root of the copies of rtl/, tb/ and model/.
# jp_model/clip.py is new: the cycle model of the CLIP flags and the outcome
# of a CLIP access. jp_model/chain.py records, for each sub-frame, the flags
# that its own Farrow outputs set (clip_sets). No output of the model changes.
--- a/model/README.rst
+++ b/model/README.rst
@@ -26,6 +26,7 @@
 jp_model/rail.py           rail CIC, FIR and reciprocal (section 5.5)
 jp_model/correct.py        gain, error feedback and dead time (section 5.6)
 jp_model/edge_seq.py       cycle model of the ``jp_edge_seq`` ports (section 5.7)
+jp_model/clip.py           cycle model of the CLIP saturation flags (release 1.3)
 jp_model/chain.py          the units joined into the core data path (section 7)
 halfband_design.py         default half-band set, writes tests/cases/hb_default_coeffs.hex
 ns_design.py               noise-shaper coefficients and stability sweep
--- a/model/jp_model/chain.py
+++ b/model/jp_model/chain.py
@@ -11,7 +11,7 @@
 
 import numpy as np
 
-from . import rail
+from . import clip, rail
 from .audio_in import AudioIn
 from .correct import Correct
 from .farrow import Farrow
@@ -113,6 +113,7 @@
         self.index_a = np.zeros((sub_frames, CHANNELS), dtype=np.int64)
         self.index_b = np.zeros((sub_frames, CHANNELS), dtype=np.int64)
         self.positions = np.full((sub_frames, OUTPUTS), NO_ROW, dtype=np.int64)
+        self.clip_sets = np.zeros(sub_frames, dtype=np.int64)
         self.halfband_even = []
         self.halfband_odd = []
 
@@ -169,6 +170,8 @@
             z = self.farrow.output(c, phase)
             duty, index_a, index_b = self.shaper.step(c, z)
             result.farrow[sub_frame, c] = z
+            if clip.saturated(z):
+                result.clip_sets[sub_frame] |= 1 << c
             result.duty[sub_frame, c] = duty
             result.index_a[sub_frame, c] = index_a
             result.index_b[sub_frame, c] = index_b
--- /dev/null
+++ b/model/jp_model/clip.py
@@ -0,0 +1,100 @@
+# =============================================================================
+# clip.py -- cycle model of the CLIP saturation flags
+# =============================================================================
+"""Cycle model of the CLIP register (offset 0x028), written from its
+specification in release 1.3.
+
+Bit c is set in the core cycle in which the Farrow output of channel c is
++L or -L. A write with s_axi_wstrb[0] = 1 clears the bits whose write data
+bit is 1, in the first core cycle of the configuration cycle in which the
+register file performs the access. A set in that core cycle wins over the
+clear. The synchronized core reset clears every bit; a configuration reset
+leaves them.
+
+step() takes the inputs of one core cycle and returns the flags as they are
+during that cycle; the state then moves to the next cycle.
+"""
+
+from .farrow import OUTPUT_LIMIT
+
+CHANNELS = 8
+FLAG_MASK = (1 << CHANNELS) - 1
+
+# Schedule: channel c of sub-frame S leaves the Farrow at core cycle 32 S + 4 c
+SUB_FRAME_CYCLES = 32
+SLOT_CYCLES = 4
+
+# Register access
+OKAY = 0
+SLVERR = 2
+STROBE_FLAGS = 0x1
+
+# Core cycles from the completing AXI handshake (the cycle that starts at
+# its edge) to the first core cycle of the access: configuration cycle n + 2
+CLEAR_DELAY = 2
+
+
+def saturated(z):
+    """True for a Farrow output word at the saturation limit, +L or -L."""
+    return abs(int(z)) == OUTPUT_LIMIT
+
+
+def set_mask(farrow_row):
+    """Flags that the eight Farrow outputs of one sub-frame set."""
+    mask = 0
+    for chan, z in enumerate(farrow_row):
+        if saturated(z):
+            mask |= 1 << chan
+    return mask
+
+
+def output_cycle(sub_frame, chan):
+    """Frame-absolute core cycle in which a Farrow output is on fw_data."""
+    return SUB_FRAME_CYCLES * sub_frame + SLOT_CYCLES * chan
+
+
+def access(write, wdata, wstrb, core_in_reset, flags):
+    """One CLIP access: (response, read data, clear mask)."""
+    if core_in_reset:
+        return SLVERR, 0, 0
+    if write:
+        clear = wdata & FLAG_MASK if wstrb & STROBE_FLAGS else 0
+        return OKAY, 0, clear
+    return OKAY, flags & FLAG_MASK, 0
+
+
+class ClipFlags:
+    """The eight flags, one core cycle per step()."""
+
+    def __init__(self):
+        self.flags = 0
+
+    def step(self, in_reset, sets, clear):
+        """sets: flags whose Farrow output saturates in this cycle; clear:
+        the clear mask acting in this cycle. Returns the flags of this cycle."""
+        visible = self.flags
+        if in_reset:
+            self.flags = 0
+        else:
+            self.flags = ((self.flags & ~clear) | sets) & FLAG_MASK
+        return visible
+
+
+def flags_by_cycle(farrow, clears, last_cycle):
+    """Flags during frame-absolute cycles 0 to last_cycle after a core reset.
+
+    farrow holds the Farrow outputs of sub-frames 0 on, one row of eight per
+    sub-frame (ChainResult.farrow). clears maps the cycle in which a clear
+    acts to its mask.
+    """
+    model = ClipFlags()
+    flags = []
+    for cycle in range(last_cycle + 1):
+        sets = 0
+        if cycle % SLOT_CYCLES == 0:
+            sub_frame = cycle // SUB_FRAME_CYCLES
+            chan = (cycle % SUB_FRAME_CYCLES) // SLOT_CYCLES
+            if sub_frame < len(farrow) and saturated(farrow[sub_frame][chan]):
+                sets = 1 << chan
+        flags.append(model.step(False, sets, clears.get(cycle, 0)))
+    return flags
