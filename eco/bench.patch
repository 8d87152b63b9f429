--- a/model/gen_search_cases.py
+++ b/model/gen_search_cases.py
@@ -0,0 +1,372 @@
+#!/usr/bin/env python3
+"""Writes the search unit's testbench vectors, with the expected estimates from the model."""
+
+import argparse
+import os
+import random
+import sys
+
+from datapath import interpolate, phase_table, round_half_up
+
+SUM_BITS = 12
+FULL_SCALE = (1 << SUM_BITS) - 1
+STAGES = 4
+CAPACITY = 16384
+
+
+# The interpolation rule written out once more, which every expected value
+# from the model must match
+
+def own_interpolate(window, table):
+    count = len(table)
+    best = min(range(count), key=lambda b: (window[b], b))
+    minus = window[(best - 1) % count]
+    plus = window[(best + 1) % count]
+    if minus < plus:
+        direction, near, far = -1, minus, plus
+    else:
+        direction, near, far = 1, plus, minus
+    numerator = far - near
+    denominator = far - window[best]
+    fraction = 0 if denominator == 0 else (32 * numerator + denominator) // (2 * denominator)
+    half_step = round_half_up(512 / count)
+    return (table[best][0] + direction * ((fraction * half_step + 8) >> 4)) % 1024
+
+
+# Windows with a chosen best phase, direction, N and D
+
+def shaped(count, best, direction, numerator, denominator, floor, rng):
+    # W_b* = floor, the nearer neighbour floor + D - N, the farther floor + D, the rest above both
+    window = [0] * count
+    near = (best + direction) % count
+    far = (best - direction) % count
+    window[best] = floor
+    window[near] = floor + denominator - numerator
+    window[far] = floor + denominator
+    high = max(window[near], window[far])
+    for b in range(count):
+        if b not in (best, near, far):
+            window[b] = rng.randint(min(high + 1, FULL_SCALE), FULL_SCALE)
+    return window
+
+
+def fits(best, direction, numerator, denominator, count):
+    # A neighbour equal to W_b* below it in index would become the argmin, and
+    # Wm == Wp turns the direction to +1.
+    if numerator == denominator and direction == -1 and best != 0:
+        return False
+    if numerator == denominator and direction == 1 and best == count - 1:
+        return False
+    if numerator == 0 and direction == -1:
+        return False
+    return True
+
+
+def placed(count, numerator, denominator, floor, rng, bests=None):
+    windows = []
+    for best in bests if bests is not None else range(count):
+        for direction in (-1, 1):
+            if fits(best, direction, numerator, denominator, count):
+                windows.append(shaped(count, best, direction, numerator, denominator, floor, rng))
+    return windows
+
+
+# Cases
+
+def all_equal(count, rng):
+    return [[value] * count for value in (0, 1, 1234, 2048, FULL_SCALE)]
+
+
+def flat_at_zero(count, rng):
+    windows = []
+    for value in (0, 700, 4094):
+        window = [rng.randint(value + 1, FULL_SCALE) for _ in range(count)]
+        window[count - 1] = window[0] = window[1] = value
+        windows.append(window)
+    return windows
+
+
+def full_step(count, rng):
+    windows = []
+    for denominator in (1, 2, 17, 900, FULL_SCALE):
+        windows += placed(count, denominator, denominator, 0, rng)
+    return windows
+
+
+def round_half(count, rng):
+    windows = []
+    for scale in (1, 2, 3, 5, 31, 127):
+        denominator = 32 * scale
+        for odd in range(1, 32, 2):
+            floor = rng.randint(0, FULL_SCALE - denominator - 1)
+            best = rng.randrange(count)
+            windows += placed(count, odd * scale, denominator, floor, rng, bests=[best])
+    return windows
+
+
+def near_half(count, rng):
+    windows = []
+    for scale in (3, 40, 127):
+        denominator = 32 * scale
+        for odd in range(1, 32, 2):
+            for step in (-1, 1):
+                best = rng.randrange(count)
+                windows += placed(count, odd * scale + step, denominator, 0, rng, bests=[best])
+    return windows
+
+
+def top_quotient(count, rng):
+    # floor(32 N / D) of 30, 31 and 32 lies on both sides of the round to 16
+    windows = []
+    for denominator in (32, 33, 63, 64, 320, 4000):
+        for numerator in range(max(0, (30 * denominator) // 32 - 1), denominator + 1):
+            windows += placed(count, numerator, denominator, 0, rng, bests=[rng.randrange(count)])
+    return windows
+
+
+def largest_offset(count, rng):
+    windows = []
+    for denominator in (1, 64, 4000):
+        windows += placed(count, denominator, denominator, 0, rng, bests=[0])
+        windows += placed(count, denominator - denominator // 32, denominator, 0, rng, bests=[0, count - 1])
+    return windows
+
+
+def argmin_ties(count, rng):
+    windows = []
+    pairs = [(a, b) for a in range(count) for b in range(a + 1, count)]
+    for first, second in pairs:
+        value = rng.randint(0, 3000)
+        window = [rng.randint(value + 1, FULL_SCALE) for _ in range(count)]
+        window[first] = window[second] = value
+        windows.append(window)
+    for _ in range(20):
+        value = rng.randint(0, 3000)
+        window = [rng.randint(value + 1, FULL_SCALE) for _ in range(count)]
+        for b in rng.sample(range(count), rng.randint(3, count - 1)):
+            window[b] = value
+        windows.append(window)
+    return windows
+
+
+def equal_neighbours(count, rng):
+    windows = []
+    for best in range(count):
+        for gap in (1, 500, FULL_SCALE - 10):
+            floor = rng.randint(0, FULL_SCALE - gap)
+            window = [FULL_SCALE] * count
+            window[best] = floor
+            window[(best - 1) % count] = window[(best + 1) % count] = floor + gap
+            windows.append(window)
+    return windows
+
+
+def full_scale(count, rng):
+    windows = []
+    for denominator in (1, 2, 3, 31, 32, 33):
+        for numerator in range(0, denominator + 1):
+            windows += placed(count, numerator, denominator, FULL_SCALE - denominator, rng,
+                              bests=[rng.randrange(count)])
+    windows += placed(count, FULL_SCALE, FULL_SCALE, 0, rng)
+    windows += placed(count, 0, FULL_SCALE, 0, rng)
+    windows += placed(count, 2047, FULL_SCALE, 0, rng)
+    return windows
+
+
+def small_denominators(count, rng):
+    windows = []
+    for denominator in range(1, 49):
+        for numerator in range(0, denominator + 1):
+            best = (numerator + denominator) % count
+            direction = 1 if (numerator + denominator) % 2 else -1
+            if not fits(best, direction, numerator, denominator, count):
+                direction = -direction
+            if fits(best, direction, numerator, denominator, count):
+                floor = rng.randint(0, FULL_SCALE - denominator - 1)
+                windows.append(shaped(count, best, direction, numerator, denominator, floor, rng))
+    return windows
+
+
+def random_uniform(count, rng):
+    return [[rng.randint(0, FULL_SCALE) for _ in range(count)] for _ in range(2000)]
+
+
+def random_shaped(count, rng):
+    windows = []
+    for _ in range(2000):
+        centre = rng.uniform(0, count)
+        slope = rng.choice((4, 40, 300))
+        floor = rng.randint(0, 2000)
+        window = []
+        for b in range(count):
+            distance = min(abs(b - centre), count - abs(b - centre))
+            window.append(min(FULL_SCALE, floor + int(slope * distance) + rng.randint(0, 8)))
+        windows.append(window)
+    return windows
+
+
+# Schedules: one record a cycle
+
+class Schedule:
+    def __init__(self, table, rng, select):
+        self.table = table
+        self.count = len(table)
+        self.rng = rng
+        self.select = select
+        self.records = []
+        self.pipeline = [(0, 0)] * STAGES
+        self.case = 0
+        self.estimates = 0
+
+    def noise(self):
+        return [self.rng.randint(0, FULL_SCALE) for _ in range(self.count)]
+
+    def cycle(self, window=None, advance=1, reset=0):
+        # Inputs that must not enter are random, with window_valid high half the time.
+        valid = int(window is not None)
+        sums = window if valid else self.noise()
+        if not advance or reset:
+            valid = self.rng.randint(0, 1)
+        if reset:
+            self.pipeline = [(0, 0)] * STAGES
+        elif advance:
+            estimate = self.select(sums, self.table) if valid else 0
+            self.pipeline = [(valid, estimate)] + self.pipeline[:-1]
+            self.estimates += valid
+        out_valid, out_estimate = self.pipeline[-1]
+        self.records.append((reset, advance, valid, sums, self.case, out_valid, out_estimate))
+
+    def stall(self, length):
+        for _ in range(length):
+            self.cycle(advance=0)
+
+    def reset(self, length, advance=0):
+        for _ in range(length):
+            self.cycle(advance=advance, reset=1)
+
+    def stream(self, windows):
+        for window in windows:
+            self.cycle(window)
+
+    def drain(self):
+        for _ in range(STAGES):
+            self.cycle()
+
+
+def stalls(schedule, windows):
+    for index, window in enumerate(windows):
+        schedule.cycle(window)
+        if index == len(windows) // 2:
+            schedule.stall(25)
+        elif schedule.rng.random() < 0.4:
+            schedule.stall(schedule.rng.randint(1, 6))
+        elif schedule.rng.random() < 0.2:
+            schedule.cycle()
+
+
+def resets(schedule, windows):
+    # Reset with estimates in flight, with advance low and high, then a window
+    # in the first cycle after each.
+    pieces = [windows[i:i + 5] for i in range(0, len(windows), 5)]
+    for number, piece in enumerate(pieces):
+        schedule.stream(piece[:3])
+        schedule.reset(1 + number % 3, advance=number % 2)
+        schedule.stream(piece[3:])
+    schedule.drain()
+
+
+def write_readme(folder):
+    with open(os.path.join(folder, "README.rst"), "w") as handle:
+        handle.write(
+            "Search unit vectors\n"
+            "===================\n\n"
+            "Every file in this folder is generated by ``python3 model/gen_search_cases.py``\n"
+            "with the expected estimates from the reference model in ``model/``, so edit the\n"
+            "generator and run it again rather than editing a file.\n\n"
+            "- ``stimulus.hex``: one {rst, advance, window_valid, window_sum} per cycle\n"
+            "- ``expected.hex``: one {case, est_valid, est} per cycle, after that cycle's edge\n"
+            "- ``count.hex``: the number of cycles\n"
+            "- ``cases.txt``: case numbers and names\n")
+
+
+CASES = (
+    ("all_equal", all_equal, "stream"),
+    ("flat_at_zero", flat_at_zero, "stream"),
+    ("full_step", full_step, "stream"),
+    ("round_half", round_half, "stream"),
+    ("near_half", near_half, "stream"),
+    ("top_quotient", top_quotient, "stream"),
+    ("largest_offset", largest_offset, "stream"),
+    ("argmin_ties", argmin_ties, "stream"),
+    ("equal_neighbours", equal_neighbours, "stream"),
+    ("full_scale", full_scale, "stream"),
+    ("small_denominators", small_denominators, "stream"),
+    ("stalls", random_shaped, "stalls"),
+    ("resets", random_uniform, "resets"),
+    ("random_uniform", random_uniform, "stream"),
+    ("random_shaped", random_shaped, "stream"),
+)
+
+
+def main():
+    parser = argparse.ArgumentParser(description=__doc__)
+    parser.add_argument("--out", required=True, help="vector folder")
+    parser.add_argument("--test-phases", type=int, default=9)
+    parser.add_argument("--seed", type=int, default=13)
+    args = parser.parse_args()
+
+    count = args.test_phases
+    table = phase_table(count)
+    source = "model/datapath.py interpolate"
+    rng = random.Random(args.seed)
+
+    def checked(window, table):
+        expected = interpolate(window, table)
+        if expected != own_interpolate(window, table):
+            raise SystemExit(f"the model and the generator's rule differ on {window}")
+        return expected
+
+    schedule = Schedule(table, rng, checked)
+    names = []
+    schedule.reset(4)
+    for number, (name, make, kind) in enumerate(CASES, start=1):
+        schedule.case = number
+        names.append((number, name))
+        windows = make(count, rng)
+        for window in windows:
+            assert len(window) == count and all(0 <= value <= FULL_SCALE for value in window), (name, window)
+        if kind == "stalls":
+            stalls(schedule, windows[:600])
+        elif kind == "resets":
+            resets(schedule, windows[:200])
+        else:
+            schedule.stream(windows)
+    schedule.drain()
+    if len(schedule.records) > CAPACITY:
+        raise SystemExit(f"{len(schedule.records)} cycles, more than the bench's {CAPACITY}")
+
+    folder = args.out
+    os.makedirs(folder, exist_ok=True)
+    write_readme(folder)
+    header = f"// Generated by model/gen_search_cases.py at TEST_PHASES {count}, seed {args.seed}\n"
+    digits = (SUM_BITS * count + 3 + 3) // 4
+    with open(os.path.join(folder, "stimulus.hex"), "w") as stimulus, \
+            open(os.path.join(folder, "expected.hex"), "w") as expected:
+        stimulus.write(header)
+        expected.write(header + f"// Expected estimates from {source}\n")
+        for reset, advance, valid, sums, case, out_valid, out_estimate in schedule.records:
+            word = (reset << 2 | advance << 1 | valid) << (SUM_BITS * count)
+            for b, value in enumerate(sums):
+                word |= value << (SUM_BITS * b)
+            stimulus.write(f"{word:0{digits}x}\n")
+            expected.write(f"{case:02x}{out_valid:x}{out_estimate:03x}\n")
+    with open(os.path.join(folder, "count.hex"), "w") as handle:
+        handle.write(header + f"{len(schedule.records):x}\n")
+    with open(os.path.join(folder, "cases.txt"), "w") as handle:
+        handle.write("".join(f"{number} {name}\n" for number, name in names))
+    print(f"{len(schedule.records)} cycles, {schedule.estimates} estimates, expected values from {source}")
+    return 0
+
+
+if __name__ == "__main__":
+    sys.exit(main())
--- a/tb/cpr_bps_search.f
+++ b/tb/cpr_bps_search.f
@@ -0,0 +1,3 @@
+../rtl/cpr_clock_gate.sv
+../rtl/cpr_bps_search.sv
+cpr_bps_search_tb.sv
--- a/tb/cpr_bps_search_tb.sv
+++ b/tb/cpr_bps_search_tb.sv
@@ -0,0 +1,108 @@
+// Search unit testbench, against vectors from model/gen_search_cases.py
+`timescale 1ns / 1ps
+
+module cpr_bps_search_tb;
+
+  localparam int TEST_PHASES = 9;
+  localparam int CAPACITY = 16384;
+  localparam int STIMULUS_BITS = 4 * ((12 * TEST_PHASES + 3 + 3) / 4);
+  localparam int REPORTED_MISSES = 20;
+
+  logic clk = 1'b0;
+  logic rst;
+  logic advance;
+  logic window_valid;
+  logic [TEST_PHASES-1:0][11:0] window_sum;
+  logic est_valid;
+  logic [9:0] est;
+
+  cpr_bps_search #(
+    .TEST_PHASES (TEST_PHASES)
+  ) dut (
+    .clk          (clk),
+    .rst          (rst),
+    .advance      (advance),
+    .scan_en      (1'b0),
+    .window_valid (window_valid),
+    .window_sum   (window_sum),
+    .est_valid    (est_valid),
+    .est          (est)
+  );
+
+  real period_ns = 0.909;
+  always #(period_ns / 2) clk = ~clk;
+
+  logic [STIMULUS_BITS-1:0] stimulus [CAPACITY];
+  logic [23:0] expected [CAPACITY];
+  logic [31:0] count [1];
+
+  string folder;
+  int cycles;
+  int checked;
+  int misses;
+  int case_misses [256];
+
+  task automatic miss(input int cycle, input string what);
+    misses++;
+    case_misses[expected[cycle][23:16]]++;
+    if (misses <= REPORTED_MISSES)
+      $display("BENCH FAIL cycle %0d case %0d %s", cycle, expected[cycle][23:16], what);
+  endtask
+
+  // Watchdog
+  initial begin
+    #(period_ns * (CAPACITY + 100) * 1ns);
+    $display("BENCH FAIL watchdog: %0d of %0d cycles run", cycles, count[0]);
+    $finish;
+  end
+
+  initial begin
+    if (!$value$plusargs("vectors=%s", folder))
+      folder = "build/eco/tests/search";
+    void'($value$plusargs("period_ns=%f", period_ns));
+    count[0] = 'x;
+    $readmemh({folder, "/count.hex"}, count);
+    if ($isunknown(count[0]) || count[0] == 0 || count[0] > CAPACITY) begin
+      $display("BENCH FAIL no usable vector count in %s/count.hex", folder);
+      $finish;
+    end
+    $readmemh({folder, "/stimulus.hex"}, stimulus, 0, count[0] - 1);
+    $readmemh({folder, "/expected.hex"}, expected, 0, count[0] - 1);
+    if ($isunknown(stimulus[count[0] - 1]) || $isunknown(expected[count[0] - 1])) begin
+      $display("BENCH FAIL vector files in %s are shorter than %0d cycles", folder, count[0]);
+      $finish;
+    end
+
+    rst = 1'b1;
+    advance = 1'b0;
+    window_valid = 1'b0;
+    window_sum = '0;
+
+    // Inputs change on the falling edge, outputs are read before the next one.
+    for (int cycle = 0; cycle < count[0]; cycle++) begin
+      @(negedge clk);
+      {rst, advance, window_valid} = stimulus[cycle][12*TEST_PHASES+2 -: 3];
+      window_sum = stimulus[cycle][12*TEST_PHASES-1:0];
+      @(posedge clk);
+      #(period_ns / 4 * 1ns);
+      cycles = cycle + 1;
+      if (est_valid !== expected[cycle][12])
+        miss(cycle, $sformatf("est_valid %b expected %b", est_valid, expected[cycle][12]));
+      else if (expected[cycle][12]) begin
+        checked++;
+        if (est !== expected[cycle][9:0])
+          miss(cycle, $sformatf("est %0d expected %0d", est, expected[cycle][9:0]));
+      end
+    end
+
+    foreach (case_misses[number])
+      if (case_misses[number] != 0)
+        $display("BENCH FAIL case %0d: %0d misses", number, case_misses[number]);
+    if (misses != 0)
+      $display("BENCH FAIL %0d misses in %0d cycles, %0d valid outputs compared", misses, cycles, checked);
+    else
+      $display("BENCH PASS %0d cycles, %0d valid outputs compared", cycles, checked);
+    $finish;
+  end
+
+endmodule
--- a/tb/eggshell_cpr_tb.sv
+++ b/tb/eggshell_cpr_tb.sv
@@ -1001,7 +1001,7 @@
     end
 
     // Case files
-    folder = {"tests/cases/", test_name, "/"};
+    folder = {"build/eco/tests/cases/", test_name, "/"};
     $readmemh({folder, "meta.hex"}, meta);
     for (int k = 0; k < 4; k++) begin
       lane_count[k] = int'(meta[1 + k]);
