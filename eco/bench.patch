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
@@ -78,11 +78,15 @@
   logic [39:0] check_list [0:ListMax-1];
   logic [71:0] event_list [0:ListMax-1];
   logic [31:0] break_list [0:ListMax-1];
+  // The top bit of these two lists marks an entry that no file line has filled.
+  logic [96:0] reset_list [0:ListMax-1];
+  logic [12:0] phase_list [0:GroupsMax-1];
   int          lane_count [4];
   longint      lane_period_fs [4];
   int          expected_count = 0;
-  int          pre_reset_count = 0;
-  int          pre_reset_least = 0;
+  int          reset_count = 0;
+  int          phase_count = 0;
+  int          core_resets_done = 0;
   int          setup_count = 0;
   int          check_count = 0;
   int          event_count = 0;
@@ -445,12 +449,18 @@
       flush_control();
     end
     if (core_in_reset && core_reset_midrun && core_reset_age == SettleCycles) begin
-      if (expected_next < pre_reset_least)
-        fail($sformatf("only %0d groups came out before the core reset, the case asks for %0d", expected_next, pre_reset_least));
-      if (expected_next > pre_reset_count)
-        fail("more groups before the core reset than the model lists");
-      expected_next = pre_reset_count;
-      expected_limit = expected_count;
+      if (core_resets_done >= reset_count) begin
+        fail($sformatf("core reset %0d in mid-traffic, the case lists %0d", core_resets_done + 1, reset_count));
+      end else begin
+        if (expected_next < int'(reset_list[core_resets_done][63:32]))
+          fail($sformatf("only %0d groups came out before core reset %0d, the case asks for %0d", expected_next,
+                         core_resets_done, reset_list[core_resets_done][63:32]));
+        if (expected_next > int'(reset_list[core_resets_done][95:64]))
+          fail($sformatf("more groups before core reset %0d than the model lists", core_resets_done));
+        expected_next = int'(reset_list[core_resets_done][95:64]);
+      end
+      core_resets_done++;
+      expected_limit = (core_resets_done < reset_count) ? int'(reset_list[core_resets_done][95:64]) : expected_count;
       loop_pulses.delete();
       groups_out = 0;
     end
@@ -846,6 +856,94 @@
     end
   endtask
 
+  // PHASE in pauses and polled
+  // A poll read taken with G1 groups out and answered with G2 out shows group m with
+  // G1 + 5 <= m <= G2 + 5, or 0 (m = -1) while no group has come out. PHASE shows group m
+  // from the second cycle after group m + 16 enters, group m leaves in the cycle after
+  // group m + 22 enters, and the response takes PHASE in the cycle where its header is taken.
+  localparam int PhaseLeadGroups = 5;
+  localparam int PollReports = 5;
+
+  int pause_reads = 0;
+  int poll_reads = 0;
+  int poll_nonzero = 0;
+  int poll_misses = 0;
+  int poll_lead_min = GroupsMax;
+  int poll_lag_max = -GroupsMax;
+
+  function automatic bit lanes_reached(int line);
+    for (int k = 0; k < 4; k++)
+      if (int'(lane_driven[k]) < line) return 1'b0;
+    return 1'b1;
+  endfunction
+
+  // The read must be answered before any lane leaves its pause.
+  task automatic pause_read(input int trigger, input int quiet, input logic [11:0] expected);
+    logic [31:0] value;
+    wait (int'(lane_driven[0]) >= trigger && int'(lane_driven[1]) >= trigger && int'(lane_driven[2]) >= trigger
+          && int'(lane_driven[3]) >= trigger);
+    read_register(RegPhase, value);
+    pause_reads++;
+    for (int k = 0; k < 4; k++) begin
+      if (int'(lane_driven[k]) >= trigger + quiet)
+        fail($sformatf("PHASE read in the pause at line %0d answered with lane %0d at line %0d, after the pause",
+                       trigger, k, lane_driven[k]));
+    end
+    if (value !== {20'h0, expected})
+      fail($sformatf("PHASE read in the pause at line %0d: %h, expected %h", trigger, value, expected));
+  endtask
+
+  // Reads in pauses that fall inside the window are made in turn with the polls.
+  task automatic phase_poll(inout int index, input int first, input int last);
+    logic [31:0] value;
+    int          base;
+    int          limit;
+    int          shown;
+    int          low;
+    int          high;
+    int          found;
+    bit          output_seen;
+    base = (core_resets_done > 0) ? int'(reset_list[core_resets_done - 1][31:0]) : 0;
+    limit = (core_resets_done < reset_count) ? int'(reset_list[core_resets_done][31:0]) : phase_count;
+    shown = -1;
+    output_seen = 1'b0;
+    wait (int'(lane_driven[0]) >= first);
+    while (int'(lane_driven[0]) < last) begin
+      if (index + 1 < event_count && event_list[index + 1][71:68] == 4'd6
+          && lanes_reached(int'(event_list[index + 1][63:32]))) begin
+        index++;
+        pause_read(int'(event_list[index][63:32]), int'(event_list[index][31:12]), event_list[index][11:0]);
+        continue;
+      end
+
+      read_register(RegPhase, value);
+      poll_reads++;
+      if (value != 0) poll_nonzero++;
+      low = (last_start_groups > 0) ? int'(last_start_groups) + PhaseLeadGroups : -1;
+      high = int'(last_response_groups) + PhaseLeadGroups;
+      found = -2;
+      for (int m = (shown > low) ? shown : low; m <= high && base + m < limit && found < -1; m++) begin
+        if (value === ((m < 0) ? 32'h0 : {20'h0, phase_list[base + m][11:0]})) found = m;
+      end
+      if (found < -1) begin
+        poll_misses++;
+        if (poll_misses <= PollReports)
+          fail($sformatf("PHASE polled %h with %0d to %0d groups out, no group phase from %0d to %0d after group %0d matches",
+                         value, last_start_groups, last_response_groups, low, high, shown));
+        else
+          errors++;
+      end else begin
+        shown = found;
+        if (found >= 0 && last_start_groups > 0 && found - int'(last_start_groups) < poll_lead_min)
+          poll_lead_min = found - int'(last_start_groups);
+        if (found >= 0 && found - int'(last_response_groups) > poll_lag_max)
+          poll_lag_max = found - int'(last_response_groups);
+      end
+      if (last_start_groups > 0) output_seen = 1'b1;
+    end
+    if (!output_seen) fail($sformatf("PHASE poll from line %0d to %0d ended before any group came out", first, last));
+  endtask
+
   // Mid-run resets, captures and core clock stops
   task automatic run_events();
     logic [31:0] value;
@@ -907,6 +1005,10 @@
         if (i + 1 == event_count || event_list[i + 1][71:68] != 4'd3) scan_capture();
       end else if (kind == 4'd4 || kind == 4'd5) begin
         core_clock_stop(reference, trigger, hold, kind == 4'd4);
+      end else if (kind == 4'd6) begin
+        pause_read(trigger, int'(event_list[i][31:12]), event_list[i][11:0]);
+      end else if (kind == 4'd7) begin
+        phase_poll(i, trigger, hold);
       end else begin
         fail($sformatf("event %0d has unknown kind %0d", i, kind));
       end
@@ -1001,23 +1103,24 @@
     end
 
     // Case files
-    folder = {"tests/cases/", test_name, "/"};
+    folder = {"build/eco/tests/cases/", test_name, "/"};
     $readmemh({folder, "meta.hex"}, meta);
     for (int k = 0; k < 4; k++) begin
       lane_count[k] = int'(meta[1 + k]);
       lane_period_fs[k] = (meta[12 + k] == 0) ? NominalLaneFs : longint'(meta[12 + k]);
     end
     expected_count = int'(meta[5]);
-    pre_reset_count = int'(meta[6]);
-    pre_reset_least = int'(meta[7]);
+    reset_count = int'(meta[6]);
+    phase_count = int'(meta[7]);
     setup_count = int'(meta[8]);
     check_count = int'(meta[9]);
     event_count = int'(meta[10]);
     break_count = int'(meta[11]);
     test_phases = int'(meta[16]);
-    if (meta[0] !== 32'h1) fail($sformatf("%smeta.hex is missing or not format 1", folder));
+    if (meta[0] !== 32'h2) fail($sformatf("%smeta.hex is missing or not format 2", folder));
     if (expected_count == 0 || expected_count > GroupsMax) fail($sformatf("case lists %0d groups", expected_count));
-    if (setup_count > ListMax || check_count > ListMax || event_count > ListMax || break_count > ListMax)
+    if (setup_count > ListMax || check_count > ListMax || event_count > ListMax || break_count > ListMax
+        || reset_count > ListMax || phase_count > GroupsMax)
       fail("case lists are too long");
     for (int k = 0; k < 4; k++) begin
       if (lane_count[k] == 0 || lane_count[k] > LaneLinesMax) fail($sformatf("lane %0d has %0d lines", k, lane_count[k]));
@@ -1029,7 +1132,19 @@
     if (check_count > 0 && check_count <= ListMax) $readmemh({folder, "checks.hex"}, check_list);
     if (event_count > 0 && event_count <= ListMax) $readmemh({folder, "events.hex"}, event_list);
     if (break_count > 0 && break_count <= ListMax) $readmemh({folder, "breaks.hex"}, break_list);
-    expected_limit = (pre_reset_count > 0) ? pre_reset_count : expected_count;
+    if (reset_count > 0 && reset_count <= ListMax) begin
+      reset_list[reset_count - 1] = {1'b1, 96'h0};
+      $readmemh({folder, "resets.hex"}, reset_list);
+      if (reset_list[reset_count - 1][96] !== 1'b0)
+        fail($sformatf("%sresets.hex is missing or holds fewer than %0d resets", folder, reset_count));
+    end
+    if (phase_count > 0 && phase_count <= GroupsMax) begin
+      phase_list[phase_count - 1] = 13'h1000;
+      $readmemh({folder, "phases.hex"}, phase_list);
+      if (phase_list[phase_count - 1][12] !== 1'b0)
+        fail($sformatf("%sphases.hex is missing or holds fewer than %0d phases", folder, phase_count));
+    end
+    expected_limit = (reset_count > 0) ? int'(reset_list[0][95:64]) : expected_count;
 
     playback_ps = 0;
     for (int k = 0; k < 4; k++) begin
@@ -1104,6 +1219,11 @@
       $display("FIGURE traffic_start_ns %0d", first_output_ps / 1000);
       $display("FIGURE traffic_end_ns %0d", last_output_ps / 1000);
     end
+    if (core_resets_done != reset_count)
+      fail($sformatf("%0d core resets in mid-traffic, the case lists %0d", core_resets_done, reset_count));
+    if (pause_reads + poll_reads > 0)
+      $display("%s PHASE: %0d reads in pauses, %0d polled, %0d of them nonzero; polled group from G1 + %0d to G2 + %0d",
+               test_name, pause_reads, poll_reads, poll_nonzero, poll_lead_min, poll_lag_max);
     if (test_name == "skew_ppm") report_lanes();
     $display("%s: %0d of %0d groups compared, %0d differ, %0d errors", test_name, expected_next, expected_count,
              mismatches, errors);
