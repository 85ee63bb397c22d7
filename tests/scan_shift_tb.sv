`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int PATTERN = 600;             // checked shifts after each chain has filled
  localparam real PERIOD = 5.0;             // shift mode

  // PORTS

  logic         clk;
  logic         rst_n;
  logic [255:0] wgt_tdata;
  logic         wgt_tvalid;
  logic         wgt_tlast;
  logic         wgt_tready;
  logic [11:0]  req_index;
  logic         req_valid;
  logic         req_ready;
  logic [127:0] row_tdata;
  logic         row_tvalid;
  logic         row_tlast;
  logic         row_tready;
  logic [63:0]  act_tdata;
  logic         act_tuser;
  logic         act_tvalid;
  logic         act_tlast;
  logic         act_tready;
  logic [63:0]  res_tdata;
  logic         res_tuser;
  logic         res_tvalid;
  logic         res_tlast;
  logic         res_tready;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  vffn dut (.*);

  // CHAIN REPORT

  int  length[CHAINS];
  bit  inverted[CHAINS];
  int  longest;
  int  failures;
  int  checked[CHAINS];
  int  first_error[CHAINS];
  bit  sent[CHAINS][$];
  int  shifts;
  int unsigned state;

  task automatic read_report(string path);
    int file;
    int chain;
    int count;
    int items;
    int flops;
    string line;
    string polarity;
    string first;
    string last;
    bit seen[CHAINS];

    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "SCAN FAIL cannot open chain report %s", path);
    void'($fgets(line, file));
    if (line.substr(0, 11) != "chain length")
      $fatal(1, "SCAN FAIL %s does not start with the chain table", path);
    count = 0;
    while ($fgets(line, file) > 0 && line.len() > 1) begin
      items = $sscanf(line, "%d %d %s %s %s", chain, flops, polarity, first, last);
      if (items != 5 || chain < 0 || chain >= CHAINS || seen[chain])
        $fatal(1, "SCAN FAIL unreadable chain line: %s", line);
      length[chain] = flops;
      if (polarity == "inverted")
        inverted[chain] = 1;
      else if (polarity == "true")
        inverted[chain] = 0;
      else
        $fatal(1, "SCAN FAIL unknown polarity %s of chain %0d", polarity, chain);
      if (length[chain] < 1)
        $fatal(1, "SCAN FAIL chain %0d has length %0d", chain, length[chain]);
      if (inverted[chain] != length[chain] % 2)
        $fatal(1, "SCAN FAIL chain %0d: %0d flops cannot give polarity %s", chain, length[chain], polarity);
      seen[chain] = 1;
      count++;
    end
    $fclose(file);
    if (count != CHAINS)
      $fatal(1, "SCAN FAIL %0d chains in %s, expected %0d", count, path, CHAINS);
  endtask

  // PATTERN
  // The chains take turns at one generator, so each gets its own bits and a chain that reads
  // another's input fails too.

  function automatic bit next_bit();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[7];
  endfunction

  // SHIFT

  initial begin
    string report;
    clk = 0;
    rst_n = 1;
    wgt_tdata = '0;
    wgt_tvalid = 0;
    wgt_tlast = 0;
    req_ready = 0;
    row_tdata = '0;
    row_tvalid = 0;
    row_tlast = 0;
    act_tdata = '0;
    act_tuser = 0;
    act_tvalid = 0;
    act_tlast = 0;
    res_tready = 0;
    scan_en = 1;
    test_mode = 1;
    scan_in = '0;
    failures = 0;
    shifts = 0;
    state = 32'h1234_5678;

    if (!$value$plusargs("chains=%s", report))
      $fatal(1, "SCAN FAIL no +chains=REPORT given");
    read_report(report);
    longest = 0;
    foreach (length[c]) begin
      longest = length[c] > longest ? length[c] : longest;
      first_error[c] = -1;
    end
    $display("%0d chains of %0d to %0d flops", CHAINS, length.min()[0], longest);

    fork
      forever #(PERIOD / 2.0) clk = ~clk;
    join_none

    repeat (longest + PATTERN) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (shifts >= length[c]) begin
          if (scan_out[c] !== (sent[c][shifts - length[c]] ^ inverted[c])) begin
            if (first_error[c] < 0)
              first_error[c] = shifts;
            failures++;
          end else begin
            checked[c]++;
          end
        end
        sent[c].push_back(next_bit());
        scan_in[c] = sent[c][shifts];
      end
      @(posedge clk);
      shifts++;
    end

    foreach (length[c]) begin
      if (first_error[c] >= 0)
        $display("chain %0d (%0d flops, %s): FAIL, first mismatch after shift %0d, %0d of %0d shifts right",
                 c, length[c], inverted[c] ? "inverted" : "true", first_error[c], checked[c],
                 shifts - length[c]);
      else
        $display("chain %0d (%0d flops, %s): %0d shifts right", c, length[c],
                 inverted[c] ? "inverted" : "true", checked[c]);
    end
    if (failures > 0)
      $fatal(1, "SCAN FAIL %0d mismatches", failures);
    $display("SCAN PASS");
    $finish;
  end

endmodule
