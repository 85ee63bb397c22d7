`timescale 1ns/1ps

module engine_checks;

  localparam int REPORT_LIMIT = 5;

  int violations;
  int stopped_cycles;           // up engine idle, control clock held
  int running_cycles;           // up engine busy, control clock running
  int held_cycles;              // down engine read address held without a read
  int operand_checks;

  function automatic void violation(string message);
    violations++;
    if (violations <= REPORT_LIMIT)
      $error("ENGINE CHECKS FAIL: %s at %0.1f ns", message, $realtime);
  endfunction

  // Checks are off during reset and scan shift
  bit armed;

  always @(negedge vffn_tb.clk)
    armed <= vffn_tb.dut.rst === 1'b0 && vffn_tb.scan_en === 1'b0;

  // GATED CLOCKS
  // States are sampled at the rising edge, before the flops move, and compared at the next
  // falling edge with the gated edges seen in between. The lane clocks of an engine sit
  // under its region gate, whose enable is registered ahead, so a region edge is allowed
  // while a word was in the pipeline in either of the two cycles before it.
  int       control_edges;
  int       up_lane_edges;     // region and lane clocks
  int       down_lane_edges;
  bit       up_idle;
  bit       up_busy;
  bit [1:0] up_lanes_quiet;
  bit [1:0] down_lanes_quiet;
  int       up_lane_stops;
  int       down_lane_stops;

  always @(posedge vffn_tb.dut.u_up_engine.control_clk)
    control_edges++;

  always @(posedge vffn_tb.dut.u_up_engine.region_clk)
    up_lane_edges++;

  always @(posedge vffn_tb.dut.u_up_engine.partial_clk)
    up_lane_edges++;

  always @(posedge vffn_tb.dut.u_up_engine.tree_1_clk)
    up_lane_edges++;

  always @(posedge vffn_tb.dut.u_up_engine.tree_2_clk)
    up_lane_edges++;

  always @(posedge vffn_tb.dut.u_up_engine.tree_3_clk)
    up_lane_edges++;

  always @(posedge vffn_tb.dut.u_up_engine.accumulate_clk)
    up_lane_edges++;

  always @(posedge vffn_tb.dut.u_up_engine.hidden_clk)
    up_lane_edges++;

  always @(posedge vffn_tb.dut.u_down_engine.region_clk)
    down_lane_edges++;

  always @(posedge vffn_tb.dut.u_down_engine.partial_clk)
    down_lane_edges++;

  always @(posedge vffn_tb.dut.u_down_engine.product_clk)
    down_lane_edges++;

  always @(posedge vffn_tb.dut.u_down_engine.sum_clk)
    down_lane_edges++;

  always @(posedge vffn_tb.clk) begin
    up_busy <= vffn_tb.dut.u_up_engine.pass_active
            || vffn_tb.dut.u_up_engine.s1_valid || vffn_tb.dut.u_up_engine.s2_valid
            || vffn_tb.dut.u_up_engine.s3_valid || vffn_tb.dut.u_up_engine.s4_valid
            || vffn_tb.dut.u_up_engine.s5_valid || vffn_tb.dut.u_up_engine.s6_valid
            || vffn_tb.dut.u_up_engine.s7_valid;
    up_idle <= vffn_tb.dut.u_up_engine.pass_active === 1'b0
            && vffn_tb.dut.u_up_engine.tail_busy === 1'b0
            && vffn_tb.dut.u_up_engine.hid_valid === 1'b0
            && vffn_tb.dut.u_up_engine.head_valid === 1'b0
            && vffn_tb.dut.u_up_engine.upcopy_done === 1'b0
            && up_pipe_empty();
    up_lanes_quiet <= {up_lanes_quiet[0], up_pipe_empty()};
    down_lanes_quiet <= {down_lanes_quiet[0], down_pipe_empty()};
  end

  function automatic bit up_pipe_empty();
    return {vffn_tb.dut.u_up_engine.s1_valid, vffn_tb.dut.u_up_engine.s2_valid,
            vffn_tb.dut.u_up_engine.s3_valid, vffn_tb.dut.u_up_engine.s4_valid,
            vffn_tb.dut.u_up_engine.s5_valid, vffn_tb.dut.u_up_engine.s6_valid,
            vffn_tb.dut.u_up_engine.s7_valid} === 7'd0
        && vffn_tb.dut.u_up_engine.tail_stage === 7'd0
        && vffn_tb.dut.u_up_engine.rst === 1'b0;
  endfunction

  function automatic bit down_pipe_empty();
    return {vffn_tb.dut.u_down_engine.s1_valid, vffn_tb.dut.u_down_engine.s2_valid,
            vffn_tb.dut.u_down_engine.s3_valid, vffn_tb.dut.u_down_engine.s4_valid,
            vffn_tb.dut.u_down_engine.s5_valid, vffn_tb.dut.u_down_engine.write_enable} === 6'd0
        && vffn_tb.dut.u_down_engine.rst === 1'b0;
  endfunction

  always @(negedge vffn_tb.clk) begin
    if (armed) begin
      if (up_idle) begin
        stopped_cycles++;
        if (control_edges != 0)
          violation("up engine control clock ran while the engine was idle");
      end
      if (up_busy) begin
        running_cycles++;
        if (control_edges == 0)
          violation("up engine control clock stopped while a pass or stage was valid");
      end
      if (up_lanes_quiet == 2'b11) begin
        up_lane_stops++;
        if (up_lane_edges != 0)
          violation("up engine lane clocks ran with an empty pipeline");
      end
      if (down_lanes_quiet == 2'b11) begin
        down_lane_stops++;
        if (down_lane_edges != 0)
          violation("down engine lane clocks ran with an empty pipeline");
      end
    end
    control_edges = 0;
    up_lane_edges = 0;
    down_lane_edges = 0;
  end

  // HELD OPERANDS
  // Each register may change only across an edge at which its own load condition held.
  // Conditions that load on the edge are taken from the previous falling edge, those that
  // follow the load from this one.
  logic [6:0]       read_addr;
  logic [6:0]       down_read_word;
  logic [1:0]       down_read_slot;
  logic [7:0][7:0]  down_lane_value;
  logic [7:0][11:0] down_partial_low;
  logic [7:0][11:0] down_partial_high;
  logic [7:0][15:0] down_product;
  logic [6:0]       up_read_word;
  logic [1:0]       up_read_slot;
  logic [7:0][11:0] up_partial_low;
  logic [7:0][11:0] up_partial_high;
  logic [3:0][16:0] up_pair_sum;
  logic             down_s2_valid;
  logic             down_s3_valid;
  logic             down_s4_valid;
  logic             up_s3_real;
  logic             up_s4_real;

  function automatic void hold(string name, bit changed, logic load);
    if (load !== 1'b1) begin
      operand_checks++;
      if (changed)
        violation($sformatf("%s moved without a load", name));
    end
  endfunction

  always @(negedge vffn_tb.clk) begin
    if (armed) begin
      if (vffn_tb.dut.u_down_engine.read_enable !== 1'b1) begin
        held_cycles++;
        if (vffn_tb.dut.u_down_engine.read_addr !== read_addr)
          violation("down engine accumulator read address moved in a cycle without a read");
      end
      hold("down engine row read word", vffn_tb.dut.u_down_engine.dn_rd_word !== down_read_word,
           vffn_tb.dut.u_down_engine.s1_valid);
      hold("down engine row read slot", vffn_tb.dut.u_down_engine.dn_rd_slot !== down_read_slot,
           vffn_tb.dut.u_down_engine.s1_valid);
      hold("down engine lane value", vffn_tb.dut.u_down_engine.lane_value !== down_lane_value,
           down_s2_valid);
      hold("down engine partial products",
           {vffn_tb.dut.u_down_engine.partial_low, vffn_tb.dut.u_down_engine.partial_high}
           !== {down_partial_low, down_partial_high}, down_s3_valid);
      hold("down engine products", vffn_tb.dut.u_down_engine.product !== down_product, down_s4_valid);
      hold("up engine row read word", vffn_tb.dut.u_up_engine.up_rd_word !== up_read_word,
           vffn_tb.dut.u_up_engine.up_rd_valid);
      hold("up engine row read slot", vffn_tb.dut.u_up_engine.up_rd_slot !== up_read_slot,
           vffn_tb.dut.u_up_engine.up_rd_valid);
      hold("up engine partial products",
           {vffn_tb.dut.u_up_engine.partial_low, vffn_tb.dut.u_up_engine.partial_high}
           !== {up_partial_low, up_partial_high}, up_s3_real);
      hold("up engine pair sums", vffn_tb.dut.u_up_engine.pair_sum !== up_pair_sum, up_s4_real);
    end

    read_addr         = vffn_tb.dut.u_down_engine.read_addr;
    down_read_word    = vffn_tb.dut.u_down_engine.dn_rd_word;
    down_read_slot    = vffn_tb.dut.u_down_engine.dn_rd_slot;
    down_lane_value   = vffn_tb.dut.u_down_engine.lane_value;
    down_partial_low  = vffn_tb.dut.u_down_engine.partial_low;
    down_partial_high = vffn_tb.dut.u_down_engine.partial_high;
    down_product      = vffn_tb.dut.u_down_engine.product;
    up_read_word      = vffn_tb.dut.u_up_engine.up_rd_word;
    up_read_slot      = vffn_tb.dut.u_up_engine.up_rd_slot;
    up_partial_low    = vffn_tb.dut.u_up_engine.partial_low;
    up_partial_high   = vffn_tb.dut.u_up_engine.partial_high;
    up_pair_sum       = vffn_tb.dut.u_up_engine.pair_sum;
    down_s2_valid     = vffn_tb.dut.u_down_engine.s2_valid;
    down_s3_valid     = vffn_tb.dut.u_down_engine.s3_valid;
    down_s4_valid     = vffn_tb.dut.u_down_engine.s4_valid;
    up_s3_real        = vffn_tb.dut.u_up_engine.s3_real && vffn_tb.dut.u_up_engine.s3_valid;
    up_s4_real        = vffn_tb.dut.u_up_engine.s4_real && vffn_tb.dut.u_up_engine.s4_valid;
  end

  // SUMMARY
  // A run that never saw the up engine idle or the read port quiet has checked nothing.
  final begin
    $display("engine checks: %0d idle and %0d busy cycles of the up engine, lanes quiet in %0d (up) and %0d (down) cycles, %0d cycles without an accumulator read, %0d operand holds",
             stopped_cycles, running_cycles, up_lane_stops, down_lane_stops, held_cycles, operand_checks);
    if (violations == 0 && (stopped_cycles == 0 || up_lane_stops == 0 || down_lane_stops == 0 || held_cycles == 0)) begin
      violations++;
      $error("ENGINE CHECKS FAIL: nothing was checked");
    end
    if (violations == 0)
      $display("ENGINE CHECKS PASS");
    else
      $display("ENGINE CHECKS FAIL: %0d violations", violations);
  end

endmodule
