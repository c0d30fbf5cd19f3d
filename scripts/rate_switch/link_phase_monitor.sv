// High and low phases of clk_link at the mux output, and the rates that it shows

`timescale 1ns/1ps

module link_phase_monitor #(
  parameter real MIN_PHASE = 8.0
) (
  input logic clock,
  input logic armed
);

  // Periods between rising edges name the rate, and any other period is a
  // switch period
  localparam real G1_LOW = 30.0;
  localparam real G1_HIGH = 34.0;
  localparam real G2_LOW = 15.0;
  localparam real G2_HIGH = 17.0;

  // A phase within this much of a half period of either rate is taken as a
  // phase of that rate, whatever its duty-cycle distortion. A shorter phase
  // that is none of these comes from a switch.
  localparam real HALF_G2 = 8.013;
  localparam real HALF_G1 = 16.026;
  localparam real DISTORTION = 1.0;

  int errors = 0;
  realtime last_edge = -1.0;
  realtime last_rise = -1.0;
  real shortest_high = 1.0e9;
  real shortest_low = 1.0e9;
  realtime shortest_high_at = 0.0;
  realtime shortest_low_at = 0.0;
  int phases = 0;
  int short_phases = 0;
  int unknowns = 0;
  int cycles = 0;
  int switch_periods = 0;
  real irregular [$];
  realtime irregular_at [$];
  int rates [$];
  int rate_runs [$];

  function automatic void fail(string message);
    errors++;
    if (errors <= 20)
      $display("[%0.3f ns] ERROR %s", $realtime, message);
  endfunction

  function automatic void note_period(real period);
    int rate;
    if (period > G1_LOW && period < G1_HIGH)
      rate = 1;
    else if (period > G2_LOW && period < G2_HIGH)
      rate = 2;
    else begin
      switch_periods++;
      $display("[%0.3f ns] switch period of %0.3f ns", $realtime, period);
      return;
    end
    if (rates.size() > 0 && rates[rates.size() - 1] == rate)
      rate_runs[rate_runs.size() - 1] += 1;
    else begin
      rates.push_back(rate);
      rate_runs.push_back(1);
    end
  endfunction

  // An unknown value restarts the measurement, so the phases around it are
  // not counted
  always @(clock) begin
    if (armed) begin
      if ($isunknown(clock)) begin
        unknowns++;
        fail($sformatf("clk_link is %b", clock));
        last_edge = -1.0;
        last_rise = -1.0;
      end else begin
        if (last_edge >= 0.0) begin
          real phase;
          phase = $realtime - last_edge;
          phases++;
          if (clock == 1'b0 && phase < shortest_high) begin
            shortest_high = phase;
            shortest_high_at = last_edge;
          end
          if (clock == 1'b1 && phase < shortest_low) begin
            shortest_low = phase;
            shortest_low_at = last_edge;
          end
          if (phase < MIN_PHASE) begin
            string level;
            level = "high";
            if (clock == 1'b1)
              level = "low";
            short_phases++;
            fail($sformatf("%s phase of %0.3f ns from %0.3f ns", level, phase, last_edge));
            if ((phase - HALF_G2 > DISTORTION || HALF_G2 - phase > DISTORTION)
                && (phase - HALF_G1 > DISTORTION || HALF_G1 - phase > DISTORTION)) begin
              irregular.push_back(phase);
              irregular_at.push_back(last_edge);
            end
          end
        end
        if (clock == 1'b1) begin
          if (last_rise >= 0.0)
            note_period($realtime - last_rise);
          last_rise = $realtime;
          cycles++;
        end
        last_edge = $realtime;
      end
    end
  end

  always @(posedge armed)
    if ($isunknown(clock))
      fail("clk_link unknown when the measurement starts");

  // Summary
  // The rates must alternate G1, G2, G1 and so on over switches runs, each
  // at least four periods long.
  task automatic report(input int switches);
    string rate_list;
    bit alternating;
    rate_list = "";
    alternating = rates.size() == switches + 1;
    foreach (rates[i]) begin
      rate_list = {rate_list, i ? ", " : "", $sformatf("G%0d x%0d", rates[i], rate_runs[i])};
      if (rates[i] != 1 + i % 2 || rate_runs[i] < 4)
        alternating = 1'b0;
    end
    if (!alternating)
      fail($sformatf("the mux output does not show G1 and G2 alternating over %0d switches (%s)", switches, rate_list));
    $display("RESULT rates %s, %0d switch periods", rate_list, switch_periods);
    $display("RESULT phases %0d over %0d cycles, %0d under %0.1f ns, %0d unknown",
        phases, cycles, short_phases, MIN_PHASE, unknowns);
    $display("RESULT shortest high %0.3f ns at %0.3f ns", shortest_high, shortest_high_at);
    $display("RESULT shortest low %0.3f ns at %0.3f ns", shortest_low, shortest_low_at);
    foreach (irregular[i])
      if (i < 10)
        $display("RESULT irregular phase of %0.3f ns at %0.3f ns", irregular[i], irregular_at[i]);
  endtask

endmodule
