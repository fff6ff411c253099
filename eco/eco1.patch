Frame status on the last output beat for release 1.2, in the RTL, the reference model, the testbench and the vector generator

diff -ruN a/rtl/ldpc_output.sv b/rtl/ldpc_output.sv
--- a/rtl/ldpc_output.sv
+++ b/rtl/ldpc_output.sv
@@ -2,7 +2,8 @@
 // The head position leaves in eight beats of 16 hard decisions, block j
 // first at bits 16j to 16j+15. The sequencer issues from flops alone into a
 // two-register output stage (the output registers and a skid register), so
-// out_ready only steers the load enables of that stage.
+// out_ready only steers the load enables of that stage. A frame flag, taken
+// where beats leave the queue, adds the whole frame's status to its last beat.
 
 module ldpc_output (
   input  logic         clk,
@@ -46,6 +47,8 @@
   logic         beat_first;
   logic         beat_last;
   logic [15:0]  beat_data;
+  logic         beat_unconverged;
+  logic         frame_unconverged;
 
   // Queue entries
   for (genvar e = 0; e < 2; e++) begin : g_entry
@@ -72,6 +75,16 @@
   assign beat_first = entry_first[read_pointer] && beat == 3'd0;
   assign beat_last = entry_last[read_pointer] && beat == 3'd7;
   assign beat_data = entry_hd[read_pointer][16*beat +: 16];
+  assign beat_unconverged = entry_unconverged[read_pointer] || (beat_last && frame_unconverged);
+
+  // The last beat clears the frame flag even when flagged, since it carries its own flag
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      frame_unconverged <= 1'b0;
+    end else if (issue) begin
+      frame_unconverged <= !beat_last && (frame_unconverged || entry_unconverged[read_pointer]);
+    end
+  end
 
   always_ff @(posedge clk) begin
     if (rst) begin
@@ -108,7 +121,7 @@
       out_valid <= skid_valid || issue;
       out_first <= skid_valid ? skid_first : beat_first;
       out_last <= skid_valid ? skid_last : beat_last;
-      out_unconverged <= skid_valid ? skid_unconverged : entry_unconverged[read_pointer];
+      out_unconverged <= skid_valid ? skid_unconverged : beat_unconverged;
       out_data <= skid_valid ? skid_data : beat_data;
       out_tag <= skid_valid ? skid_tag : entry_tag[read_pointer];
     end
@@ -128,7 +141,7 @@
       if (issue && !load_out) begin
         skid_first <= beat_first;
         skid_last <= beat_last;
-        skid_unconverged <= entry_unconverged[read_pointer];
+        skid_unconverged <= beat_unconverged;
         skid_data <= beat_data;
         skid_tag <= entry_tag[read_pointer];
       end
diff -ruN a/model/frames.py b/model/frames.py
--- a/model/frames.py
+++ b/model/frames.py
@@ -112,6 +112,7 @@
 
 # output stream
 def output_beats(result, tag):
+    frame_unconverged = bool(result.unconverged.any())
     beats = []
     for position in range(POSITIONS):
         bits = result.position_bits(position)
@@ -119,9 +120,10 @@
             word = 0
             for bit in range(Z):
                 word |= int(bits[Z * block + bit]) << bit
-            beats.append(OutBeat(data=word, first=position == 0 and block == 0,
-                                 last=position == POSITIONS - 1 and block == BLOCKS - 1,
-                                 unconverged=bool(result.unconverged[position]), tag=tag))
+            last = position == POSITIONS - 1 and block == BLOCKS - 1
+            unconverged = frame_unconverged if last else bool(result.unconverged[position])
+            beats.append(OutBeat(data=word, first=position == 0 and block == 0, last=last,
+                                 unconverged=unconverged, tag=tag))
     return beats
 
 
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -6,11 +6,12 @@
 
 import numpy as np
 
-from model.channel import Source, awgn_llr, random_codeword, set_wrong, sigma_from_ebn0
+from model.channel import (Source, awgn_llr, clean_llr, random_codeword, set_wrong,
+                           sigma_from_ebn0)
 from model.frames import (Beat, config_beat, frame_beats, in_line, out_line, output_beats,
                           read_in_file, split_segments, unpack)
-from model.ldpc_code import POSITION_BITS, POSITIONS, Code
-from model.ldpc_decoder import BACKWARD, FORWARD, decode
+from model.ldpc_code import BLOCKS, COUPLING, POSITION_BITS, POSITIONS, Z, Code
+from model.ldpc_decoder import BACKWARD, FORWARD, LLR_MAX, decode
 
 COMMAND = "python3 -m model.make_cases"
 ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
@@ -41,6 +42,42 @@
     return codeword, set_wrong(llr, codeword, bits, magnitudes)
 
 
+def stuck(code, seed, position, row):
+    # Four bits of the position, two eight apart in each of two blocks, whose
+    # errors cancel in the position's other two rows. Those rows then hold the
+    # bits at their wrong values, and only `row` fails. Rows 0 and 41 are the
+    # only ones that a single anchor checks.
+    codeword = random_codeword(code, Source(seed))
+    failing = row - position
+    kept = [c for c in range(COUPLING) if c != failing]
+    half = Z // 2
+    start = position * POSITION_BITS
+    for j in range(BLOCKS):
+        for k in range(j + 1, BLOCKS):
+            offsets = [(code.shifts[c][j] - code.shifts[c][k]) % half for c in range(COUPLING)]
+            if offsets[kept[0]] == offsets[kept[1]] != offsets[failing]:
+                offset = offsets[kept[0]]
+                bits = [start + Z * j + offset, start + Z * j + offset + half,
+                        start + Z * k, start + Z * k + half]
+                return codeword, set_wrong(clean_llr(codeword), codeword, bits, [LLR_MAX] * 4)
+    raise RuntimeError(f"no four bits of position {position} fail row {row} alone")
+
+
+def late_end(code, seed):
+    # Clean LLRs and ten bits of position 39 pushed to the wrong sign. Some
+    # seeds leave rows 39 and 40 failing until anchor 38 reaches its cap, and
+    # position 39 is put right afterwards.
+    source = Source(seed)
+    codeword = random_codeword(code, source)
+    bits = [(POSITIONS - 1) * POSITION_BITS + source.below(POSITION_BITS) for _ in range(10)]
+    magnitudes = [(6, 8)[source.below(2)] for _ in range(10)]
+    return codeword, set_wrong(clean_llr(codeword), codeword, bits, magnitudes)
+
+
+def flagged(result):
+    return [int(position) for position in np.flatnonzero(result.unconverged)]
+
+
 def search(code, seeds, make, accept, cap=3, early_exit=True):
     for seed in seeds:
         codeword, llr = make(seed)
@@ -289,6 +326,60 @@
     return beats, check
 
 
+def case_status(code):
+    # The seven kinds of frame run twice, so that each kind comes once at an
+    # even and once at an odd place of the segment. The bench's
+    # +out_ready=last holds the last beat of the frames at odd places.
+    kinds = ["clean", "0", "38", "39", "clean", "several", "clean"]
+    beats = []
+    wanted = []
+    for round_index in range(2):
+        seed = 0x9000 + 0x1000 * round_index
+        for place, kind in enumerate(kinds):
+            first = seed + 0x100 * place
+            if kind == "clean":
+                _, llr = search(code, range(first, first + 64), lambda s: noisy(code, s, NOISY_DB),
+                                lambda result: not result.unconverged.any())
+            elif kind == "0":
+                _, llr = stuck(code, first, 0, 0)
+            elif kind == "39":
+                _, llr = stuck(code, first, POSITIONS - 1, POSITIONS + 1)
+            elif kind == "38":
+                _, llr = search(code, range(first, first + 128), lambda s: late_end(code, s),
+                                lambda result: flagged(result) == [POSITIONS - 2])
+            else:
+                _, llr = search(code, range(first, first + 64), lambda s: noisy(code, s, HEAVY_DB),
+                                lambda result: result.unconverged.sum() >= 2
+                                and not result.unconverged[POSITIONS - 2:].any())
+            beats += frame_beats(llr, 0x90 + len(wanted))
+            wanted.append(kind)
+
+    # A frame cut by the reset after its position 0 has left flagged, and
+    # after the reset a clean frame whose last beat must show nothing
+    _, cut = stuck(code, 0xB000, 0, 0)
+    beats += frame_beats(cut, 0x9E)[:200]
+
+    after = [search(code, range(0xB100, 0xB140), lambda s: noisy(code, s, NOISY_DB),
+                    lambda result: not result.unconverged.any())[1],
+             stuck(code, 0xB200, POSITIONS - 1, POSITIONS + 1)[1]]
+    second = frame_beats(after[0], 0xA0) + frame_beats(after[1], 0xA1)
+    second[0].reset = True
+    beats += second
+    wanted += ["clean", "39"]
+
+    def check(decoded):
+        assert [f.tag for f, _ in decoded] == list(range(0x90, 0x9E)) + [0xA0, 0xA1]
+        for (_, result), kind in zip(decoded, wanted):
+            if kind == "clean":
+                assert not result.unconverged.any()
+            elif kind == "several":
+                assert len(flagged(result)) >= 2 and max(flagged(result)) < POSITIONS - 2
+            else:
+                assert flagged(result) == [int(kind)], (kind, flagged(result))
+        assert flagged(decode(code, cut)) == [0]
+    return beats, check
+
+
 CASES = [
     ("workload", "five back-to-back clean frames with light noise, no stall", case_workload),
     ("stalls", "three noisy frames with stalls, some anchors reach the cap", case_stalls),
@@ -300,6 +391,8 @@
     ("config", "packets between frames, inside a frame and two in a row", case_config),
     ("framing", "dropped beats, short, long, restarted and one-beat frames", case_framing),
     ("reset", "three segments, the first ending in a partly sent frame", case_reset),
+    ("status", "only position 0, 38 or 39 unconverged, clean frames, a reset in a flagged frame",
+     case_status),
 ]
 
 
diff -ruN a/tb/chiusi_ldpc_tb.sv b/tb/chiusi_ldpc_tb.sv
--- a/tb/chiusi_ldpc_tb.sv
+++ b/tb/chiusi_ldpc_tb.sv
@@ -165,6 +165,9 @@
   bit          ready_level;
   int          ready_left;
   int          ready_percent;
+  int          last_held_entry;
+  int          last_holds;
+  int          last_holds_wanted;
 
   int     beats_checked;
   int     frames_checked;
@@ -196,6 +199,8 @@
     $display("summary: longest stretch without a transfer %0d cycles", longest_idle);
     if (cut_segments > 0)
       $display("summary: %0d segments cut by a reset, %0d of their beats not reached", cut_segments, cut_beats);
+    if (out_ready_mode == "last")
+      $display("summary: %0d last beats held behind the beat before them", last_holds);
   endtask
 
   task automatic fail(string reason);
@@ -225,7 +230,7 @@
     measure = $test$plusargs("figure");
     if (!$value$plusargs("hold=%d", hold_frame)) hold_frame = -1;
 
-    if (out_ready_mode != "always" && out_ready_mode != "random" && out_ready_mode != "long")
+    if (out_ready_mode != "always" && out_ready_mode != "random" && out_ready_mode != "long" && out_ready_mode != "last")
       fail($sformatf("unknown +out_ready=%s", out_ready_mode));
     if (in_gaps_mode != "none" && in_gaps_mode != "random" && in_gaps_mode != "starve")
       fail($sformatf("unknown +in_gaps=%s", in_gaps_mode));
@@ -235,6 +240,8 @@
       fail("+figure needs +out_ready=always, +in_gaps=none and +reset=none");
     if (hold_frame >= 0 && (measure || reset_mode != "none"))
       fail("+hold needs +reset=none and no +figure");
+    if (out_ready_mode == "last" && reset_mode != "none")
+      fail("+out_ready=last needs +reset=none");
     if (period_ns < 0.1 || period_ns > 100.0)
       fail($sformatf("period_ns %f out of range", period_ns));
 
@@ -350,6 +357,7 @@
         return;
       end
       open_frame[k] = started == 1;
+      last_holds_wanted += (out_start[k + 1] - out_start[k]) / FRAME_BEATS / 2;
     end
     if (reset_mode == "mid" && segments < 2) fail("+reset=mid needs a case with two or more segments");
     if (measure && segments != 1) fail("+figure needs a case of one segment");
@@ -421,8 +429,25 @@
 
   // Output pacing
   function automatic bit next_ready();
+    int index;
     if (out_ready_mode == "always") return 1'b1;
     if (out_ready_mode == "random") return pick(STREAM_OUTPUT, 0, 99) < ready_percent;
+    if (out_ready_mode == "last") begin
+      // Holding the second-to-last beat of a frame leaves the last one waiting behind it
+      index = out_next - out_start[segment];
+      if (ready_left > 0) begin
+        ready_left--;
+        return 1'b0;
+      end
+      if (out_valid === 1'b1 && out_next != last_held_entry && index % FRAME_BEATS == FRAME_BEATS - 2 &&
+          (index / FRAME_BEATS) % 2 == 1) begin
+        last_held_entry = out_next;
+        last_holds++;
+        ready_left = pick(STREAM_OUTPUT, 0, 7);
+        return 1'b0;
+      end
+      return 1'b1;
+    end
     if (ready_left == 0) begin
       ready_level = !ready_level;
       ready_left = ready_level ? pick(STREAM_OUTPUT, 1, 200) : pick(STREAM_OUTPUT, 100, 800);
@@ -698,7 +723,8 @@
         end else trigger_delay--;
       end
     end
-    if (!in_reset && !reset_request && !settling && !draining && in_next == in_end && out_next == out_end) begin
+    if (!in_reset && !reset_request && !settling && !draining && in_next == in_end && out_next == out_end &&
+        (beyond_seen || !open_frame[segment])) begin
       if (segment < segments - 1) begin
         if (trigger_armed)
           fail($sformatf("segment %0d ended before its reset in mid-traffic, after %0d of the %0d edges that move both streams",
@@ -724,6 +750,8 @@
     if (out_next != out_end || in_next != in_end)
       fail($sformatf("run ended with %0d input and %0d output beats open", in_end - in_next, out_end - out_next));
     if (hold_frame >= 0 && !hold_done) fail("the output hold never ended");
+    if (out_ready_mode == "last" && last_holds != last_holds_wanted)
+      fail($sformatf("+out_ready=last held %0d last beats, not %0d", last_holds, last_holds_wanted));
     if (measure) begin
       if (frames_checked < 4) fail($sformatf("+figure needs four frames or more, the case has %0d", frames_checked));
       if (unconverged_beats > 0) fail("+figure needs clean frames, but some positions retired unconverged");
@@ -797,6 +825,9 @@
     beyond_seen = 0;
     ready_level = 1'b1;
     ready_left = 0;
+    last_held_entry = -1;
+    last_holds = 0;
+    last_holds_wanted = 0;
     beats_checked = 0;
     frames_checked = 0;
     in_taken = 0;
diff -ruN a/tests/model/test_frames.py b/tests/model/test_frames.py
--- a/tests/model/test_frames.py
+++ b/tests/model/test_frames.py
@@ -9,7 +9,9 @@
 import numpy as np  # noqa: E402
 
 from model.frames import (Beat, OutBeat, config_beat, frame_beats, in_line, out_line,  # noqa: E402
-                          pack_llrs, parse_in_line, split_segments, unpack, unpack_llrs)
+                          output_beats, pack_llrs, parse_in_line, split_segments, unpack,
+                          unpack_llrs)
+from model.ldpc_decoder import Result  # noqa: E402
 
 
 def llr_frame(offset):
@@ -64,6 +66,19 @@
         self.assertEqual([len(s) for s in segments], [50, 320])
         self.assertEqual(unpack(segments[0]), [])
 
+    def test_last_beat_status(self):
+        # The last beat shows the whole frame, every other beat its own position
+        for flagged in ([], [0], [38], [39], [5, 17]):
+            unconverged = np.zeros(40, dtype=bool)
+            unconverged[flagged] = True
+            result = Result(hard=np.zeros(5120, dtype=np.uint8), unconverged=unconverged,
+                            extra_passes=np.zeros(40, dtype=np.int64))
+            beats = output_beats(result, 0x33)
+            self.assertEqual(len(beats), 320)
+            self.assertEqual(beats[-1].unconverged, bool(flagged))
+            self.assertEqual([beat.unconverged for beat in beats[:-1]],
+                             [bool(unconverged[index // 8]) for index in range(319)])
+
     def test_lines(self):
         beat = Beat(data=(1 << 80) - 1, config=False, first=True, last=False, tag=0xA5,
                     reset=True)
diff -ruN a/tests/unit/ldpc_output_tb.sv b/tests/unit/ldpc_output_tb.sv
--- a/tests/unit/ldpc_output_tb.sv
+++ b/tests/unit/ldpc_output_tb.sv
@@ -58,6 +58,8 @@
   int    positions = 0;
   int    position_index = 0;
   int    frame_tag = 90;
+  bit    frame_unconverged = 1'b0;
+  int    frame_kind = 0;
   int    phase = 0;
   bit    held = 1'b0;
   bit    after_reset;
@@ -84,18 +86,30 @@
 
   task automatic new_position();
     push_hd = {$urandom(), $urandom(), $urandom(), $urandom()};
-    push_unconverged = 1'($urandom_range(3) == 0);
+    // Frame kinds: clean, random flags, only position 39, only position 0
+    if (position_index == 0) begin
+      frame_kind = $urandom_range(3);
+    end
+    case (frame_kind)
+      0: push_unconverged = 1'b0;
+      1: push_unconverged = 1'($urandom_range(3) == 0);
+      2: push_unconverged = position_index == 39;
+      default: push_unconverged = position_index == 0;
+    endcase
     push_first = position_index == 0;
     push_last = position_index == 39;
     push_tag = 8'(frame_tag);
+    frame_unconverged |= push_unconverged;
     for (int j = 0; j < 8; j++) begin
-      expected.push_back('{data: push_hd[16*j +: 16], first: push_first && j == 0, last: push_last && j == 7, unconverged: push_unconverged, tag: push_tag});
+      expected.push_back('{data: push_hd[16*j +: 16], first: push_first && j == 0, last: push_last && j == 7,
+                           unconverged: push_last && j == 7 ? frame_unconverged : push_unconverged, tag: push_tag});
     end
     outstanding.push_back(8);
     positions++;
     if (position_index == 39) begin
       position_index = 0;
       frame_tag = (frame_tag + 37) % 256;
+      frame_unconverged = 1'b0;
     end else begin
       position_index++;
     end
@@ -159,6 +173,7 @@
     expected.delete();
     outstanding.delete();
     position_index = 0;
+    frame_unconverged = 1'b0;
     held = 1'b0;
     rst = 1'b0;
   endtask
diff -ruN a/tests/unit/run_mem.sh b/tests/unit/run_mem.sh
--- a/tests/unit/run_mem.sh
+++ b/tests/unit/run_mem.sh
@@ -192,6 +192,8 @@
 mutant sign_extension ldpc_unpack rtl/ldpc_unpack.sv 's/{{2{head_data\[5\*i+4\]}}/{2'"'"'b00/'
 mutant last_beat ldpc_output rtl/ldpc_output.sv 's/entry_last\[read_pointer\] \&\& beat == 3.d7/entry_last[read_pointer] \&\& beat == 3'"'"'d6/'
 mutant no_skid ldpc_output rtl/ldpc_output.sv 's/skid_valid <= !load_out \&\& (skid_valid || issue);/skid_valid <= 1'"'"'b0;/'
+mutant set_wins ldpc_output rtl/ldpc_output.sv 's/<= !beat_last \&\& (frame_unconverged || entry_unconverged\[read_pointer\]);/<= (!beat_last \&\& frame_unconverged) || entry_unconverged[read_pointer];/'
+mutant frame_flag_ignored ldpc_output rtl/ldpc_output.sv 's/ || (beat_last \&\& frame_unconverged);/;/'
 mutant ack_always ldpc_store rtl/ldpc_post_store.sv 's/assign ar_ack = ar_req \& ~ev_en;/assign ar_ack = ar_req;/'
 mutant half_mask ldpc_store rtl/ldpc_post_store.sv 's/{{128{ar_half}}, {128{!ar_half}}}/{{128{!ar_half}}, {128{ar_half}}}/'
 mutant model_mask ldpc_store rtl/models/fakeregfile_128x64.sv 's/(memory\[waddr_in\] \& ~wmask_in) | //'
