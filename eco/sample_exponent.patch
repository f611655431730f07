--- a/model/detect.py
+++ b/model/detect.py
@@ -20,6 +20,9 @@
 Z_SHIFT = 17
 Z_MAX = (1 << 15) - 1
 
+# samples of an RB are scaled up by at most this many spare sign bits
+SAMPLE_EXPONENT_MAX = 7
+
 # metric and threshold carry four fraction bits
 METRIC_FRACTION = 4
 METRIC_MAX = (1 << 32) - 1
@@ -131,6 +134,25 @@
     return diag, off_re, off_im, nvec, exponent
 
 
+# sample exponent
+
+
+def sample_exponent(job, vecs):
+    """Return h, the sign bits that every 12-bit sample of the RB has to spare, at most 7."""
+    spare = SAMPLE_EXPONENT_MAX
+    for symbol in range(symbol_count(job)):
+        for shift in range(NUM_SHIFTS):
+            for real, imag in vecs[symbol][shift]:
+                for value in (real, imag):
+                    spare = min(spare, 11 - (value if value >= 0 else ~value).bit_length())
+    return spare
+
+
+def scale_vector(vector, spare):
+    """Return y 2^h, which still fits in 12 bits."""
+    return [(real << spare, imag << spare) for real, imag in vector]
+
+
 # whitening and energy
 
 
@@ -157,9 +179,12 @@
     return sum(real * real + imag * imag for real, imag in z)
 
 
-def metric(total, nvec, exponent, wexp):
-    """Return T = nvec 2^-exponent |z|^2 in true scale, with four fraction bits."""
-    shift = 2 * Z_SHIFT + METRIC_FRACTION - 2 * wexp - exponent
+def metric(total, nvec, exponent, wexp, spare=0):
+    """Return T = nvec 2^-exponent |z|^2 in true scale, with four fraction bits.
+
+    z was whitened from y 2^spare, so the shift drops 2 spare more bits.
+    """
+    shift = 2 * Z_SHIFT + METRIC_FRACTION - 2 * wexp - exponent - 2 * spare
     value = round_shift(nvec * total, -shift)
     return min(value, METRIC_MAX)
 
@@ -227,6 +252,7 @@
     diag, off_re, off_im, nvec, exponent = scaled_covariance(job, vecs)
     inverse = (factor or factorize)(diag, off_re, off_im)
     wexp = inverse[3]
+    spare = sample_exponent(job, vecs)
 
     words = []
     for ue in ues:
@@ -238,11 +264,11 @@
             for symbol in range(symbol_count(job)):
                 base = base_shift(job["ue_shift"][symbol][ue])
                 shift = hypothesis_shift(base, two_bit, hypothesis)
-                total += energy(whiten(inverse, vecs[symbol][shift]))
+                total += energy(whiten(inverse, scale_vector(vecs[symbol][shift], spare)))
             if best is None or total > best:
                 best = total
                 best_hypothesis = hypothesis
-        value = metric(best, nvec, exponent, wexp)
+        value = metric(best, nvec, exponent, wexp, spare)
         dtx = value < dtx_limit(job)
         words.append(decision_word(job, ue, two_bit, best_hypothesis, value, dtx, False))
     return words
--- a/rtl/cov_acc.sv
+++ b/rtl/cov_acc.sv
@@ -30,6 +30,7 @@
   output logic [3:0]             slot_process,
   output logic [3:0][4:0]        slot_unused,
   output logic [3:0][5:0]        slot_exponent,
+  output logic [3:0][2:0]        slot_sample_exponent,
   output logic [2:0]             slot_count,
   input  logic                   slot_free,
 
@@ -221,6 +222,42 @@
     end
   end
 
+  // sample exponent
+  // Only bits 10 to 4 of a sample that differ from its sign can limit the
+  // exponent, because it stops at 7.
+  logic [6:0] vector_value_bits;
+  logic [6:0] rb_value_bits;
+  logic [6:0] rb_value_bits_next;
+  logic [2:0] rb_sample_exponent;
+
+  // merge the eight samples of the vector
+  always_comb begin
+    vector_value_bits = '0;
+    for (int index = 0; index < 8; index++) begin
+      vector_value_bits = vector_value_bits
+                        | (input_data[12 * index + 4 +: 7] ^ {7{input_data[12 * index + 11]}});
+    end
+  end
+
+  // restart at the first vector of the RB
+  assign rb_value_bits_next = input_first ? vector_value_bits : rb_value_bits | vector_value_bits;
+
+  // count the spare bits
+  always_comb begin
+    rb_sample_exponent = 3'd7;
+    for (int bit_index = 0; bit_index < 7; bit_index++) begin
+      if (rb_value_bits_next[bit_index]) begin
+        rb_sample_exponent = 3'(6 - bit_index);
+      end
+    end
+  end
+
+  always_ff @(posedge unit_clk) begin
+    if (input_valid) begin
+      rb_value_bits <= rb_value_bits_next;
+    end
+  end
+
   // descriptor capture
   logic [SLOTS-1:0] descriptor_enable;
   logic [SLOTS-1:0] descriptor_clk;
@@ -284,6 +321,17 @@
         end
       end
     end
+
+    // keep the exponent with the last vector
+    logic [2:0] held_sample_exponent;
+
+    always_ff @(posedge unit_clk) begin
+      if (input_valid && input_last && write_slot == 2'(slot)) begin
+        held_sample_exponent <= rb_sample_exponent;
+      end
+    end
+
+    assign slot_sample_exponent[slot] = held_sample_exponent;
   end
 
   // vector store
--- a/rtl/glrt.sv
+++ b/rtl/glrt.sv
@@ -15,6 +15,7 @@
   input  logic [3:0][4:0] slot_unused,
   input  logic [3:0][5:0] slot_exponent,
   input  logic [3:0][4:0] slot_wexp,
+  input  logic [3:0][2:0] slot_sample_exponent,
   output logic            slot_free,
 
   // hypothesis energies
@@ -242,7 +243,8 @@
     item.count = word_count;
     item.limit = job.two_symbols ? {job.threshold, 3'b000} : {1'b0, job.threshold, 2'b00};
     item.shift = 8'(METRIC_BASE) - 8'({slot_wexp[walk_slot], 1'b0})
-               - 8'($signed(slot_exponent[walk_slot]));
+               - 8'($signed(slot_exponent[walk_slot]))
+               - 8'({slot_sample_exponent[walk_slot], 1'b0});
   end
 
   // pipeline: issue, product with the vector count, scaling, word
@@ -283,7 +285,7 @@
   end
 
   // T = nvec 2^-b |z|^2 with four fraction bits is the product shifted left
-  // by 38 - 2 wexp - b, rounded half to even when bits drop.
+  // by 38 - 2 wexp - b - 2 h, rounded half to even when bits drop.
   always_ff @(posedge unit_clk) begin
     logic [5:0] right;
     logic [5:0] left;
--- a/rtl/mac_array.sv
+++ b/rtl/mac_array.sv
@@ -27,6 +27,7 @@
   input  logic                        white_rb_last,
   input  logic                        white_parity,
   input  logic                        factor_parity_next,
+  input  logic [3:0][2:0]             slot_sample_exponent,
   output logic                        white_take,
   output logic                        white_rb_done,
 
@@ -191,6 +192,7 @@
   logic                next_parity;
   logic                read_pending;
   logic [1:0]          buffer_enable;
+  logic [2:0]          read_shift;
 
   assign white_rb_done = issue_task & !issue_cov & issue_rb_last & (issue_cycle == 3'(CYCLES - 1));
 
@@ -373,9 +375,28 @@
       next_parity <= white_parity;
       read_slot <= cov_valid ? cov_slot : white_slot;
       read_index <= cov_valid ? cov_index : white_index;
+      read_shift <= cov_valid ? 3'd0 : slot_sample_exponent[white_slot];
     end
   end
 
+  // sample exponent at the read port
+  // Each task carries its own exponent from the take, because the whitening
+  // walk moves on to the next RB while the last tasks of an RB are still
+  // read. Keep the shifter to three 2:1 levels driven straight from that
+  // flop, because the buffer inputs have little setup margin.
+  logic [7:0][11:0] shift_one;
+  logic [7:0][11:0] shift_two;
+  logic [7:0][11:0] shift_four;
+
+  for (genvar component = 0; component < 8; component++) begin : g_read_shift
+    logic [11:0] value;
+
+    assign value = read_data[12 * component +: 12];
+    assign shift_one[component] = read_shift[0] ? {value[10:0], 1'b0} : value;
+    assign shift_two[component] = read_shift[1] ? {shift_one[component][9:0], 2'b0} : shift_one[component];
+    assign shift_four[component] = read_shift[2] ? {shift_two[component][7:0], 4'b0} : shift_two[component];
+  end
+
   // vector buffers
   logic [1:0][95:0] buffer;
   logic [95:0]      vector;
@@ -391,7 +412,7 @@
     );
 
     always_ff @(posedge buffer_clk) begin
-      buffer[index] <= read_data;
+      buffer[index] <= shift_four;
     end
   end
 
--- a/rtl/pucch_det.sv
+++ b/rtl/pucch_det.sv
@@ -410,6 +410,7 @@
   logic [3:0]      slot_process;
   logic [3:0][4:0] slot_unused;
   logic [3:0][5:0] slot_exponent;
+  logic [3:0][2:0] slot_sample_exponent;
   logic [2:0]      slot_count;
   logic [3:0][4:0] slot_wexp;
   logic            slot_free;
@@ -491,6 +492,7 @@
     .slot_process   (slot_process),
     .slot_unused    (slot_unused),
     .slot_exponent  (slot_exponent),
+    .slot_sample_exponent (slot_sample_exponent),
     .slot_count     (slot_count),
     .slot_free      (slot_free),
     .read_slot      (read_slot),
@@ -537,6 +539,7 @@
     .white_rb_last          (white_rb_last),
     .white_parity           (white_parity),
     .factor_parity_next     (factor_parity_next),
+    .slot_sample_exponent   (slot_sample_exponent),
     .white_take             (white_take),
     .white_rb_done          (white_rb_done),
     .read_slot              (read_slot),
@@ -654,6 +657,7 @@
     .slot_unused        (slot_unused),
     .slot_exponent      (slot_exponent),
     .slot_wexp          (slot_wexp),
+    .slot_sample_exponent (slot_sample_exponent),
     .slot_free          (slot_free),
     .record_valid       (record_valid),
     .record_ready       (record_ready),
--- a/tests/gating/gating_tb.sv
+++ b/tests/gating/gating_tb.sv
@@ -607,7 +607,7 @@
     if (!started) begin
       fail("the core reset was never seen");
     end
-    if (bench.test_name == "idle" && window_cycles == 0) begin
+    if (bench.test_name == "eco_idle" && window_cycles == 0) begin
       fail("the idle run has no idle window");
     end
     if (failures == 0) begin
--- a/tests/gating/run.sh
+++ b/tests/gating/run.sh
@@ -5,6 +5,7 @@
 cd "$(dirname "$0")/../.."
 
 rtl_dir=rtl
+root=.
 build=build/gating/verilator
 jobs=3
 period_ns=0.889
@@ -12,30 +13,31 @@
 while [ $# -gt 0 ]; do
   case $1 in
     --rtl-dir) rtl_dir=${2%/}; shift 2 ;;
+    --root) root=${2%/}; shift 2 ;;
     --build) build=$2; shift 2 ;;
     --jobs) jobs=$2; shift 2 ;;
-    -h|--help) echo "usage: $0 [--rtl-dir DIR] [--build DIR] [--jobs N] [RUN...]"; exit 0 ;;
-    -*) echo "usage: $0 [--rtl-dir DIR] [--build DIR] [--jobs N] [RUN...]"; exit 1 ;;
+    -h|--help) echo "usage: $0 [--rtl-dir DIR] [--root DIR] [--build DIR] [--jobs N] [RUN...]"; exit 0 ;;
+    -*) echo "usage: $0 [--rtl-dir DIR] [--root DIR] [--build DIR] [--jobs N] [RUN...]"; exit 1 ;;
     *) names+=("$1"); shift ;;
   esac
 done
 
 runs=(
-  "+test=idle"
-  "+test=partial"
-  "+test=workload"
-  "+test=one_symbol"
-  "+test=core_reset"
-  "+test=cfg_reset"
-  "+test=backpressure"
-  "+test=hopping"
-  "+test=all_shifts"
-  "+test=errors"
-  "+test=ports"
-  "+test=random +seed=7"
+  "+test=eco_idle"
+  "+test=eco_partial"
+  "+test=eco_workload"
+  "+test=eco_one_symbol"
+  "+test=eco_core_reset"
+  "+test=eco_cfg_reset"
+  "+test=eco_backpressure"
+  "+test=eco_hopping"
+  "+test=eco_all_shifts"
+  "+test=eco_errors"
+  "+test=eco_ports"
+  "+test=eco_random +seed=7"
 )
 
-# Pick runs by name, for example: tests/gating/run.sh idle partial
+# Pick runs by name, for example: tests/gating/run.sh eco_idle eco_partial
 if [ ${#names[@]} -gt 0 ]; then
   selected=()
   for name in "${names[@]}"; do
@@ -65,8 +67,22 @@
 files+=(tb/cells/*.sv tb/macros/*.sv tb/pucch_det_tb.sv tests/gating/gating_tb.sv)
 echo "gating: RTL from $rtl_dir/"
 
+# The bench reads its cases from tests/cases under the folder it runs in.
+# The cases of release 1.2 sit beside the locked ones in the project root,
+# not in this copy, so --root names that folder.
+for run in "${runs[@]}"; do
+  test=${run%% *}
+  cases=$root/tests/cases/${test#+test=}
+  if [ ! -d "$cases" ]; then
+    echo "gating: FAIL, $cases is missing"
+    exit 1
+  fi
+done
+echo "gating: cases from $root/tests/cases/"
+
 # Build the bench with the checks around it
 mkdir -p "$build"
+build=$(cd "$build" && pwd)
 echo "gating: building in $build"
 if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
     --top-module gating_tb -Mdir "$build/obj" -j "$jobs" -CFLAGS -O1 \
@@ -86,7 +102,7 @@
   start=$(date +%s.%N)
   status=0
   # shellcheck disable=SC2086
-  timeout 120 "$build/obj/gating_tb" +verilator+seed+1 +verilator+rand+reset+1 $run "+period_ns=$period_ns" \
+  (cd "$root" && timeout 120 "$build/obj/gating_tb" +verilator+seed+1 +verilator+rand+reset+1 $run "+period_ns=$period_ns") \
     > "$log" 2>&1 || status=$?
   seconds=$(echo "$(date +%s.%N) - $start" | bc)
   last=$(grep -v '^- \|^\s*$' "$log" | tail -n 1)
--- a/tests/unit/back_end/gen_cases.py
+++ b/tests/unit/back_end/gen_cases.py
@@ -2,6 +2,7 @@
 # Back-end unit test cases
 
 import argparse
+import bisect
 import importlib.util
 import os
 import random
@@ -202,6 +203,166 @@
     return scaled, [[[(2 * real, 2 * imag) for real, imag in shift] for shift in symbol] for symbol in vecs]
 
 
+def level_rb(job, vecs, peak):
+    """Rescale an RB so that its largest sample magnitude is peak, with the noise floor in step."""
+    largest = max(abs(value) for symbol in vecs for shift in symbol for beam in shift for value in beam)
+    gain = peak / max(1, largest)
+    leveled = dict(job)
+    if job["noise"]:
+        leveled["noise"] = max(1, min(0xFFFF, round(job["noise"] * gain * gain)))
+    return leveled, [[[(round(real * gain), round(imag * gain)) for real, imag in shift]
+                      for shift in symbol] for symbol in vecs]
+
+
+def noise_sample(rng, sigma):
+    real = max(-15, min(15, round(rng.gauss(0, sigma))))
+    imag = max(-15, min(15, round(rng.gauss(0, sigma))))
+    return real, imag
+
+
+def quiet_rb(rng, index, symbols, kind):
+    """Return an RB whose samples leave seven spare bits: all zero, noise floor only, or leveled."""
+    job, vecs = make_rb(rng, index, symbols, "full", rng.random() < 0.5)
+    if kind == "zero":
+        return job, [[[(0, 0)] * 4 for _ in range(12)] for _ in range(2)]
+    if kind == "noise":
+        sigma = rng.choice([1.0, 2.0, 4.0])
+        job["noise"] = max(1, int(2 * sigma * sigma))
+        return job, [[[noise_sample(rng, sigma) for _ in range(4)] for _ in range(12)] for _ in range(2)]
+    return level_rb(job, vecs, 15)
+
+
+def check_exponents(name, jobs, wanted):
+    """Stop when an RB of the set does not have the sample exponent it was built for."""
+    for position, ((job, vecs), exponent) in enumerate(zip(jobs, wanted)):
+        found = detect.sample_exponent(job, vecs)
+        if found != exponent:
+            raise SystemExit("gen_cases: {} set, RB {} has h = {}, not {}".format(
+                name, position, found, exponent))
+
+
+def whitening_sums(inverse, vector):
+    """Return the eight sums of z = W y ahead of their rounding, real and imaginary per beam."""
+    wdiag, woff_re, woff_im, _ = inverse
+    sums = []
+    for row in range(detect.NUM_BEAMS):
+        real = wdiag[row] * vector[row][0]
+        imag = wdiag[row] * vector[row][1]
+        for k, (pair_row, column) in enumerate(detect.PAIRS):
+            if pair_row == row:
+                real += woff_re[k] * vector[column][0] - woff_im[k] * vector[column][1]
+                imag += woff_re[k] * vector[column][1] + woff_im[k] * vector[column][0]
+        sums += [real, imag]
+    return sums
+
+
+def at_rounding_point(value):
+    """True when value rounds up but would round down 4 LSB lower."""
+    half = 1 << (detect.Z_SHIFT - 1)
+    remainder = value % (1 << detect.Z_SHIFT)
+    rounded = detect.round_shift(value, detect.Z_SHIFT)
+    return (half <= remainder < half + 4 and abs(rounded) <= detect.Z_MAX
+            and rounded != detect.round_shift(value - 4, detect.Z_SHIFT))
+
+
+def output_terms(inverse, out):
+    """Return (coefficient, beam, part) of each sample in the sum of one output."""
+    wdiag, woff_re, woff_im, _ = inverse
+    row, part = divmod(out, 2)
+    terms = [(wdiag[row], row, part)]
+    for k, (pair_row, column) in enumerate(detect.PAIRS):
+        if pair_row == row:
+            if part == 0:
+                terms += [(woff_re[k], column, 0), (-woff_im[k], column, 1)]
+            else:
+                terms += [(woff_re[k], column, 1), (woff_im[k], column, 0)]
+    return [term for term in terms if term[0] != 0]
+
+
+def nudge(rng, inverse, vector, out):
+    """Move the samples of one vector a little, so that the sum of out sits at a rounding point.
+
+    The steps of half the samples are listed by their sum modulo 2^17 and
+    searched for each step of the other half, which finds a point among
+    about a million choices without trying them one by one.
+    """
+    modulus = 1 << detect.Z_SHIFT
+    terms = output_terms(inverse, out)
+    reach = {1: 2047, 2: 300, 3: 100, 4: 30, 5: 8}.get(len(terms), 4)
+
+    def choices(group):
+        found = [(0, ())]
+        for coefficient, beam, part in group:
+            value = vector[beam][part]
+            steps = range(max(SAMPLE_MIN + 1, value - reach) - value, min(SAMPLE_MAX, value + reach) - value + 1)
+            found = [(total + coefficient * step, chosen + (step,)) for total, chosen in found for step in steps]
+        return found
+
+    split = len(terms) // 2
+    first = sorted((total % modulus, chosen) for total, chosen in choices(terms[:split]))
+    keys = [total for total, _ in first]
+    start = sum(coefficient * vector[beam][part] for coefficient, beam, part in terms)
+    second = choices(terms[split:])
+    rng.shuffle(second)
+    half = modulus // 2
+    for total, chosen in second:
+        low = (half - start - total) % modulus
+        index = bisect.bisect_left(keys, low)
+        for position in (index, index + 1, index + 2, index + 3):
+            if position >= len(keys) or keys[position] >= low + 4:
+                break
+            moved = [list(beam) for beam in vector]
+            for (coefficient, beam, part), step in zip(terms, first[position][1] + chosen):
+                moved[beam][part] += step
+            moved = [tuple(beam) for beam in moved]
+            if at_rounding_point(whitening_sums(inverse, moved)[out]):
+                return moved
+    return None
+
+
+def rounding_rb(rng, index, out, factor):
+    """Return a one-symbol RB at h = 0 in which output out of the reported hypothesis sits at a rounding point.
+
+    The vector of that hypothesis is moved, which leaves the covariance of
+    the unused shifts as it was. The RB is kept only if its metric changes
+    when that sum is 4 LSB lower.
+    """
+    while True:
+        job, vecs = make_rb(rng, index, 1, "mixed", False)
+        job, vecs = level_rb(job, vecs, rng.randrange(1100, 2048))
+        ues = detect.valid_ues(job)
+        if not ues or detect.sample_exponent(job, vecs) != 0:
+            continue
+        diag, off_re, off_im, nvec, exponent = detect.scaled_covariance(job, vecs)
+        inverse = factor(diag, off_re, off_im)
+        ue = ues[0]
+        two_bit = job["ue_two_bit"][0][ue]
+        base = detect.base_shift(job["ue_shift"][0][ue])
+        shifts = [detect.hypothesis_shift(base, two_bit, hypothesis)
+                  for hypothesis in range(detect.hypothesis_count(two_bit))]
+        energies = [detect.energy(detect.whiten(inverse, vecs[0][shift])) for shift in shifts]
+        best = shifts[energies.index(max(energies))]
+        moved = nudge(rng, inverse, vecs[0][best], out)
+        if moved is None:
+            continue
+        vecs[0][best] = moved
+        if detect.sample_exponent(job, vecs) != 0:
+            continue
+
+        # the reported metric must see the low bits of the sum
+        energies = [detect.energy(detect.whiten(inverse, vecs[0][shift])) for shift in shifts]
+        if shifts[energies.index(max(energies))] != best:
+            continue
+        sums = whitening_sums(inverse, moved)
+        lowered = [detect.saturate(detect.round_shift(value - 4 * (position == out), detect.Z_SHIFT), detect.Z_MAX)
+                   for position, value in enumerate(sums)]
+        lowered_energy = sum(value * value for value in lowered)
+        wexp = inverse[3]
+        if detect.metric(max(energies), nvec, exponent, wexp) == detect.metric(lowered_energy, nvec, exponent, wexp):
+            continue
+        return job, vecs
+
+
 # case sets
 
 
@@ -229,6 +390,23 @@
         for index in range(count):
             jobs.append(make_rb(rng, index, 2, "full", True))
         jobs.append(make_rb(rng, count, 1, "full", False))
+    elif name == "alternate":
+        # back-to-back RBs at h = 7 and h = 0
+        for index in range(count):
+            job, vecs = make_rb(rng, index, 2, "full", True)
+            jobs.append(level_rb(job, vecs, 15 if index % 2 == 0 else rng.randrange(1100, 2048)))
+        check_exponents(name, jobs, [7 if index % 2 == 0 else 0 for index in range(count)])
+    elif name == "quiet":
+        # all-zero, noise-floor and one-symbol RBs at h = 7
+        for index in range(count):
+            kind = ("zero", "noise", "one_symbol")[index % 3]
+            symbols = 1 if kind == "one_symbol" else rng.choice([1, 2])
+            jobs.append(quiet_rb(rng, index, symbols, kind))
+        check_exponents(name, jobs, [7] * count)
+    elif name == "rounding":
+        # every output of z at a rounding point, in turn
+        for index in range(count):
+            jobs.append(rounding_rb(rng, index, index % 8, detect.factorize))
     elif name in ("scale", "scaled"):
         for index in range(count):
             jobs.append(make_rb(rng, index, rng.choice([1, 2]), rng.choice(["mixed", "full"]),
@@ -293,7 +471,8 @@
 
 def main():
     parser = argparse.ArgumentParser()
-    parser.add_argument("set", choices=["mix", "sustained", "one_symbol", "slot", "scale", "scaled"])
+    parser.add_argument("set", choices=["mix", "sustained", "one_symbol", "slot", "scale", "scaled",
+                                        "alternate", "quiet", "rounding"])
     parser.add_argument("directory")
     parser.add_argument("--count", type=int, default=200)
     parser.add_argument("--seed", type=int, default=1)
--- a/tests/unit/back_end/run.py
+++ b/tests/unit/back_end/run.py
@@ -32,6 +32,9 @@
     ("slot", "slot", 42, 15),
     ("scale", "scale", 80, 14),
     ("scaled", "scaled", 80, 14),
+    ("alternate", "alternate", 40, 16),
+    ("quiet", "quiet", 30, 17),
+    ("rounding", "rounding", 48, 18),
 ]
 
 # runs: case set, vector gap percent, result ready percent
@@ -43,6 +46,10 @@
     ("slot", 0, 100),
     ("scale", 10, 90),
     ("scaled", 10, 90),
+    ("alternate", 0, 100),
+    ("quiet", 0, 100),
+    ("quiet", 30, 40),
+    ("rounding", 0, 100),
 ]
 
 
@@ -216,7 +223,7 @@
             log_path = os.path.join(arguments.build, "{}_{}_{}_{}.log".format(name, lanes, gap, ready))
             good, text, found = simulate(binary, os.path.join(cases, name), gap, ready, log_path)
             record(good, "{} lanes, {} set, gaps {}%, ready {}%: {}".format(lanes, name, gap, ready, text))
-            if name in ("sustained", "one_symbol", "slot"):
+            if name in ("sustained", "one_symbol", "slot", "alternate"):
                 figures[(lanes, name)] = found
 
         # a wrong expectation must be caught
--- a/tests/unit/back_end/tb_back_end.sv
+++ b/tests/unit/back_end/tb_back_end.sv
@@ -69,6 +69,7 @@
   logic [3:0]      slot_process;
   logic [3:0][4:0] slot_unused;
   logic [3:0][5:0] slot_exponent;
+  logic [3:0][2:0] slot_sample_exponent;
   logic [2:0]      slot_count;
   logic [3:0][4:0] slot_wexp;
   logic            slot_free;
@@ -148,6 +149,7 @@
     .slot_process   (slot_process),
     .slot_unused    (slot_unused),
     .slot_exponent  (slot_exponent),
+    .slot_sample_exponent (slot_sample_exponent),
     .slot_count     (slot_count),
     .slot_free      (slot_free),
     .read_slot      (read_slot),
@@ -194,6 +196,7 @@
     .white_rb_last          (white_rb_last),
     .white_parity           (white_parity),
     .factor_parity_next     (factor_parity_next),
+    .slot_sample_exponent   (slot_sample_exponent),
     .white_take             (white_take),
     .white_rb_done          (white_rb_done),
     .read_slot              (read_slot),
@@ -311,6 +314,7 @@
     .slot_unused        (slot_unused),
     .slot_exponent      (slot_exponent),
     .slot_wexp          (slot_wexp),
+    .slot_sample_exponent (slot_sample_exponent),
     .slot_free          (slot_free),
     .record_valid       (record_valid),
     .record_ready       (record_ready),
