`timescale 1ns/1ps

module occ_tb;

  // WINDOW KINDS
  localparam WINDOW_NONE = 0;
  localparam WINDOW_FUNC = 1;
  localparam WINDOW_SCAN = 2;
  localparam WINDOW_QUIET = 3;
  localparam WINDOW_PAIR = 4;

  localparam real SCAN_PERIOD = 10.0;
  localparam real MIN_FRACTION = 0.45;
  localparam real TIME_TOLERANCE = 0.002;

  // STIMULUS
  reg func_clk;
  reg scan_clk;
  reg test_mode;
  reg scan_at_speed;
  reg scan_en;
  reg scan_trigger;
  wire clk_out;

  awb_occ dut (
    .func_clk      (func_clk),
    .scan_clk      (scan_clk),
    .test_mode     (test_mode),
    .scan_at_speed (scan_at_speed),
    .scan_en       (scan_en),
    .scan_trigger  (scan_trigger),
    .clk_out       (clk_out)
  );

  // FUNCTIONAL CLOCK
  integer func_period_ps;
  real func_period;
  real func_high;
  real func_low;
  reg clocks_started;

  initial begin
    func_clk = 1'b0;
    wait (clocks_started);
    forever begin
      #(func_low) func_clk = 1'b1;
      #(func_high) func_clk = 1'b0;
    end
  end

  // WINDOW BOOKKEEPING
  integer window;
  integer window_rises;
  integer window_source_rises;
  integer pair_pulses;
  real pair_first_rise;
  integer trigger_count;
  reg [8*64:1] pulses_per_trigger;
  integer errors;
  integer pulse_index;

  real last_func_rise;
  real last_scan_rise;

  // SOURCE TO OUTPUT LATENCY
  // A pulse must start inside the latency window after its source edge.
  // The RTL window is zero. A netlist run sets a floor, so that it fails
  // when its delays were not applied.
  integer latency_floor_ps;
  integer latency_limit_ps;
  real latency_floor;
  real latency_limit;
  real latency_min [0:1];
  real latency_max [0:1];
  integer latency_count [0:1];

  reg latency_ok;
  task check_latency;
    input integer source;
    input real latency;
    begin
      if (latency_floor > 0.0) begin
        latency_ok = latency >= latency_floor;
      end else begin
        latency_ok = latency >= -TIME_TOLERANCE;
      end
      latency_ok = latency_ok && latency <= latency_limit + TIME_TOLERANCE;
      latency_count[source] = latency_count[source] + 1;
      if (latency < latency_min[source]) begin
        latency_min[source] = latency;
      end
      if (latency > latency_max[source]) begin
        latency_max[source] = latency;
      end
    end
  endtask

  always @(posedge func_clk) begin
    last_func_rise = $realtime;
    if (window == WINDOW_FUNC) begin
      window_source_rises = window_source_rises + 1;
    end
  end

  always @(posedge scan_clk) begin
    last_scan_rise = $realtime;
    if (window == WINDOW_SCAN) begin
      window_source_rises = window_source_rises + 1;
    end
  end

  function [8*5:1] window_name;
    input integer kind;
    begin
      case (kind)
        WINDOW_FUNC: window_name = "func";
        WINDOW_SCAN: window_name = "scan";
        WINDOW_QUIET: window_name = "quiet";
        WINDOW_PAIR: window_name = "pair";
        default: window_name = "none";
      endcase
    end
  endfunction

  function real source_period;
    input integer kind;
    begin
      if (kind == WINDOW_SCAN) begin
        source_period = SCAN_PERIOD;
      end else begin
        source_period = func_period;
      end
    end
  endfunction

  task fail;
    input [8*64:1] message;
    begin
      errors = errors + 1;
      $display("ERROR %0.3f ns %0s", $realtime, message);
    end
  endtask

  // Closes the current window with its count checks and opens the next.
  task open_window;
    input integer kind;
    begin
      if (window == WINDOW_FUNC || window == WINDOW_SCAN) begin
        $display("window %0s ends %0.3f ns: %0d pulses out, %0d source pulses",
                 window_name(window), $realtime, window_rises, window_source_rises);
        if (window_rises != window_source_rises) begin
          fail("pulse count differs from the source clock");
        end
      end
      if (window == WINDOW_PAIR) begin
        $display("window pair ends %0.3f ns: %0d pulses", $realtime, pair_pulses);
        trigger_count = trigger_count + 1;
        pulses_per_trigger = {pulses_per_trigger[8*62:1], " ", 8'h30 + pair_pulses[7:0]};
        if (pair_pulses != 2) begin
          fail("trigger did not give exactly two pulses");
        end
      end
      window = kind;
      window_rises = 0;
      window_source_rises = 0;
      pair_pulses = 0;
    end
  endtask

  // PULSE MEASUREMENT
  reg have_rise;
  reg have_fall;
  reg low_known;
  real rise_time;
  real fall_time;
  real low_time;
  integer rise_window;

  // SHIFT SWITCHES
  // Around each switch into or out of shift, the pulse before it, the low
  // time across it and the pulse after it are measured.
  localparam SWITCH_ENTER = 0;
  localparam SWITCH_LEAVE = 1;
  localparam SWITCH_NONE = 2;

  real last_high;
  real switch_high [0:1];
  real switch_low [0:1];
  integer switch_count [0:1];
  integer switch_pending;
  reg switch_rise_seen;
  task mark_switch;
    input integer kind;
    begin
      switch_count[kind] = switch_count[kind] + 1;
      if (last_high > 0.0 && last_high < switch_high[kind]) begin
        switch_high[kind] = last_high;
      end
      switch_pending = kind;
      switch_rise_seen = 1'b0;
    end
  endtask

  always @(clk_out) begin
    if ($realtime > 0.0 && clk_out !== 1'b0 && clk_out !== 1'b1) begin
      fail("clk_out is unknown");
    end
  end

  always @(posedge clk_out) begin
    rise_time = $realtime;
    rise_window = window;
    pulse_index = pulse_index + 1;
    window_rises = window_rises + 1;
    have_rise = 1'b1;
    if (have_fall) begin
      low_time = rise_time - fall_time;
      low_known = 1'b1;
      if (switch_pending != SWITCH_NONE && !switch_rise_seen) begin
        switch_rise_seen = 1'b1;
        if (low_time < switch_low[switch_pending]) begin
          switch_low[switch_pending] = low_time;
        end
      end
      if (low_time < MIN_FRACTION * source_period(rise_window)) begin
        fail("low time below 45% of the source period");
      end
    end else begin
      low_known = 1'b0;
    end
    if (rise_window == WINDOW_QUIET) begin
      fail("pulse where none is allowed");
    end
    if (rise_window == WINDOW_PAIR) begin
      pair_pulses = pair_pulses + 1;
      if (pair_pulses == 1) begin
        pair_first_rise = rise_time;
      end
      if (pair_pulses == 2) begin
        $display("pair spacing %0.3f ns (%0.1f%% of the functional period)",
                 rise_time - pair_first_rise,
                 100.0 * (rise_time - pair_first_rise) / func_period);
        if ((rise_time - pair_first_rise) > func_period + TIME_TOLERANCE ||
            (rise_time - pair_first_rise) < func_period - TIME_TOLERANCE) begin
          fail("pair pulses are not one functional period apart");
        end
      end
    end

    // The source bookkeeping runs in the same time step, so it is read back
    // a picosecond later.
    #0.001;
    if (rise_window == WINDOW_FUNC || rise_window == WINDOW_PAIR) begin
      check_latency(0, rise_time - last_func_rise);
      if (!latency_ok) begin
        fail("pulse does not start at a functional clock edge");
      end
    end
    if (rise_window == WINDOW_SCAN) begin
      check_latency(1, rise_time - last_scan_rise);
      if (!latency_ok) begin
        fail("pulse does not start at a scan clock edge");
      end
    end
  end

  always @(negedge clk_out) begin
    if (have_rise) begin
      fall_time = $realtime;
      have_fall = 1'b1;
      last_high = fall_time - rise_time;
      if (switch_pending != SWITCH_NONE && switch_rise_seen) begin
        if (last_high < switch_high[switch_pending]) begin
          switch_high[switch_pending] = last_high;
        end
        switch_pending = SWITCH_NONE;
      end
      if (low_known) begin
        $display("pulse %0d %0s rise %0.3f ns high %0.3f ns (%0.1f%%) low before %0.3f ns (%0.1f%%)",
                 pulse_index, window_name(rise_window), rise_time,
                 fall_time - rise_time,
                 100.0 * (fall_time - rise_time) / source_period(rise_window),
                 low_time,
                 100.0 * low_time / source_period(rise_window));
      end else begin
        $display("pulse %0d %0s rise %0.3f ns high %0.3f ns (%0.1f%%)",
                 pulse_index, window_name(rise_window), rise_time,
                 fall_time - rise_time,
                 100.0 * (fall_time - rise_time) / source_period(rise_window));
      end
      if (fall_time - rise_time < MIN_FRACTION * source_period(rise_window)) begin
        fail("high time below 45% of the source period");
      end
    end
  end

  // SCAN CLOCK PULSES
  task scan_pulses;
    input integer count;
    integer index;
    begin
      for (index = 0; index < count; index = index + 1) begin
        #(SCAN_PERIOD / 2.0) scan_clk = 1'b1;
        #(SCAN_PERIOD / 2.0) scan_clk = 1'b0;
      end
    end
  endtask

  // Waits for the middle of a functional low phase, where a static pin may
  // change without cutting a pulse.
  task func_low_phase;
    begin
      @(negedge func_clk);
      #(func_low / 4.0);
    end
  endtask

  // SEQUENCE
  integer capture;
  integer trigger;
  integer triggers;

  initial begin
    if (!$value$plusargs("func_period_ps=%d", func_period_ps)) begin
      func_period_ps = 1111;
    end
    func_period = func_period_ps / 1000.0;
    if (!$value$plusargs("latency_floor_ps=%d", latency_floor_ps)) begin
      latency_floor_ps = 0;
    end
    if (!$value$plusargs("latency_limit_ps=%d", latency_limit_ps)) begin
      latency_limit_ps = 0;
    end
    latency_floor = latency_floor_ps / 1000.0;
    latency_limit = latency_limit_ps / 1000.0;
    func_high = (func_period_ps / 2) / 1000.0;
    func_low = func_period - func_high;
    $display("functional period %0.3f ns, scan period %0.3f ns", func_period, SCAN_PERIOD);
    $display("latency window %0.3f to %0.3f ns", latency_floor, latency_limit);

    scan_clk = 1'b0;
    test_mode = 1'b0;
    scan_at_speed = 1'b0;
    scan_en = 1'b0;
    scan_trigger = 1'b0;
    errors = 0;
    pulse_index = 0;
    have_rise = 1'b0;
    have_fall = 1'b0;
    last_func_rise = -1.0;
    last_scan_rise = -1.0;
    last_high = 0.0;
    switch_high[SWITCH_ENTER] = 1.0e9;
    switch_high[SWITCH_LEAVE] = 1.0e9;
    switch_low[SWITCH_ENTER] = 1.0e9;
    switch_low[SWITCH_LEAVE] = 1.0e9;
    switch_count[SWITCH_ENTER] = 0;
    switch_count[SWITCH_LEAVE] = 0;
    switch_pending = SWITCH_NONE;
    switch_rise_seen = 1'b0;
    latency_min[0] = 1.0e9;
    latency_min[1] = 1.0e9;
    latency_max[0] = -1.0e9;
    latency_max[1] = -1.0e9;
    latency_count[0] = 0;
    latency_count[1] = 0;
    trigger_count = 0;
    pulses_per_trigger = "";
    window = WINDOW_NONE;
    open_window(WINDOW_FUNC);
    clocks_started = 1'b1;

    // FUNCTIONAL MODE
    // Scan clock and trigger toggle here too and must not reach clk_out.
    $display("phase functional");
    scan_pulses(2);
    scan_trigger = 1'b1;
    scan_pulses(1);
    scan_trigger = 1'b0;
    scan_pulses(1);
    func_low_phase;

    // ENTER SHIFT
    $display("phase shift");
    open_window(WINDOW_QUIET);
    mark_switch(SWITCH_ENTER);
    scan_en = 1'b1;
    test_mode = 1'b1;
    #20.0;
    open_window(WINDOW_SCAN);
    scan_pulses(6);

    // SHIFT-SPEED CAPTURE
    $display("phase shift-speed capture");
    #2.5;
    open_window(WINDOW_QUIET);
    mark_switch(SWITCH_LEAVE);
    scan_en = 1'b0;
    #5.0;
    open_window(WINDOW_SCAN);
    scan_pulses(1);
    #2.5;
    open_window(WINDOW_QUIET);
    mark_switch(SWITCH_ENTER);
    scan_en = 1'b1;
    #5.0;
    open_window(WINDOW_SCAN);
    scan_pulses(3);

    // AT-SPEED SHIFT
    // A trigger during shift must leave the gate closed.
    $display("phase at-speed shift");
    scan_at_speed = 1'b1;
    scan_pulses(2);
    scan_trigger = 1'b1;
    scan_pulses(1);
    scan_trigger = 1'b0;
    scan_pulses(3);

    // AT-SPEED CAPTURE
    for (capture = 0; capture < 5; capture = capture + 1) begin
      $display("phase at-speed capture %0d", capture);
      #2.5;
      open_window(WINDOW_QUIET);
      mark_switch(SWITCH_LEAVE);
      scan_en = 1'b0;
      #20.0;
      if (capture == 4) begin
        triggers = 2;
      end else begin
        triggers = 1;
      end
      for (trigger = 0; trigger < triggers; trigger = trigger + 1) begin
        @(posedge func_clk);
        #((capture + 0.5) * func_period / 5.0);
        open_window(WINDOW_PAIR);
        scan_trigger = 1'b1;
        #(SCAN_PERIOD);
        scan_trigger = 1'b0;
        #20.0;
        open_window(WINDOW_QUIET);
        #10.0;
      end
      mark_switch(SWITCH_ENTER);
      scan_en = 1'b1;
      #20.0;
      open_window(WINDOW_SCAN);
      scan_pulses(4);
    end

    // BACK TO FUNCTIONAL MODE
    $display("phase functional again");
    #2.5;
    open_window(WINDOW_QUIET);
    mark_switch(SWITCH_LEAVE);
    scan_at_speed = 1'b0;
    #5.0;
    scan_en = 1'b0;
    #5.0;
    func_low_phase;
    test_mode = 1'b0;
    open_window(WINDOW_FUNC);
    #40.0;
    func_low_phase;
    open_window(WINDOW_NONE);

    // SUMMARY
    $display("pulses per trigger:%0s (%0d triggers)", pulses_per_trigger, trigger_count);
    $display("entering shift, %0d switches: shortest high %0.3f ns (%0.1f%% of the functional period), shortest low %0.3f ns",
             switch_count[SWITCH_ENTER], switch_high[SWITCH_ENTER],
             100.0 * switch_high[SWITCH_ENTER] / func_period, switch_low[SWITCH_ENTER]);
    $display("leaving shift, %0d switches: shortest high %0.3f ns (%0.1f%% of the functional period), shortest low %0.3f ns",
             switch_count[SWITCH_LEAVE], switch_high[SWITCH_LEAVE],
             100.0 * switch_high[SWITCH_LEAVE] / func_period, switch_low[SWITCH_LEAVE]);
    $display("latency from the functional clock: %0.3f to %0.3f ns over %0d pulses",
             latency_min[0], latency_max[0], latency_count[0]);
    $display("latency from the scan clock: %0.3f to %0.3f ns over %0d pulses",
             latency_min[1], latency_max[1], latency_count[1]);
    $display("%0d pulses measured, %0d errors", pulse_index, errors);
    if (errors == 0) begin
      $display("RESULT PASS");
    end else begin
      $display("RESULT FAIL");
    end
    $finish;
  end

endmodule
