// Scan shift testbench

module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 4096;
  localparam real PERIOD = 10.0;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic scan_en = 1'b1;
  logic scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic hn_req_credit;
  logic hn_snp_credit;
  logic hn_vrd_valid;
  logic [143:0] hn_vrd_flit;
  logic ms_stash_valid;
  logic [95:0] ms_stash_flit;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;

  // Functional inputs stay quiet and both resets stay released while the chains shift
  sac dut (
    .clk(clk),
    .rst_n(1'b1),
    .pclk(pclk),
    .presetn(1'b1),
    .hn_req_valid(1'b0),
    .hn_req_flit(144'd0),
    .hn_req_credit(hn_req_credit),
    .hn_snp_valid(1'b0),
    .hn_snp_flit(64'd0),
    .hn_snp_credit(hn_snp_credit),
    .hn_vrd_valid(hn_vrd_valid),
    .hn_vrd_flit(hn_vrd_flit),
    .ms_stash_valid(ms_stash_valid),
    .ms_stash_flit(ms_stash_flit),
    .ms_stash_credit(1'b0),
    .ms_rsp_valid(1'b0),
    .ms_rsp_flit(64'd0),
    .ms_fill_valid(1'b0),
    .ms_fill_flit(32'd0),
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Both clocks at the shift period, in phase
  always #(PERIOD / 2) clk = ~clk;
  always #(PERIOD / 2) pclk = ~pclk;

  int length [CHAINS];
  bit inverted [CHAINS];
  bit pattern [CHAINS][$];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];

  // Read the chain table written by the tracer
  task automatic read_table();
    string path;
    int handle;
    int chain;
    int flops;
    int polarity;
    int fields;
    bit seen [CHAINS];
    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "scan shift: no +chains=FILE given");
    end
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $fatal(1, "scan shift: cannot open %s", path);
    end
    while (!$feof(handle)) begin
      fields = $fscanf(handle, "%d %d %d\n", chain, flops, polarity);
      if (fields != 3) begin
        break;
      end
      if (chain < 0 || chain >= CHAINS || flops < 1 || flops > MAX_LENGTH) begin
        $fatal(1, "scan shift: bad table line %0d %0d %0d", chain, flops, polarity);
      end
      length[chain] = flops;
      inverted[chain] = polarity[0];
      seen[chain] = 1'b1;
    end
    $fclose(handle);
    for (int i = 0; i < CHAINS; i++) begin
      if (!seen[i]) begin
        $fatal(1, "scan shift: chain %0d is missing from %s", i, path);
      end
    end
  endtask

  int seed;
  int extra;
  int longest;
  int cycles;
  int failed;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("extra=%d", extra)) begin
      extra = 200;
    end
    void'($urandom(seed));
    read_table();
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      longest = (length[i] > longest) ? length[i] : longest;
      first_mismatch[i] = -1;
    end
    cycles = longest + extra;
    $display("scan shift: %0d chains, longest %0d flops, %0d shift cycles", CHAINS, longest, cycles);

    // Present the first bit before the first edge
    for (int i = 0; i < CHAINS; i++) begin
      pattern[i].push_back(1'($urandom));
      scan_in[i] = pattern[i][0];
    end

    for (int edge_count = 1; edge_count <= cycles; edge_count++) begin
      @(negedge clk);

      // Compare each flushed chain with the bit it took L edges ago
      for (int i = 0; i < CHAINS; i++) begin
        if (edge_count >= length[i]) begin
          logic expected;
          expected = pattern[i][edge_count - length[i]] ^ inverted[i];
          compared[i]++;
          if (scan_out[i] !== expected) begin
            mismatches[i]++;
            if (first_mismatch[i] < 0) begin
              first_mismatch[i] = edge_count;
              $display("scan shift: chain %0d edge %0d: scan_out %b, expected %b", i, edge_count,
                       scan_out[i], expected);
            end
          end
        end
      end

      // Present the next bit
      for (int i = 0; i < CHAINS; i++) begin
        pattern[i].push_back(1'($urandom));
        scan_in[i] = pattern[i][edge_count];
      end

      if (edge_count % 200 == 0) begin
        $display("scan shift: %0d of %0d edges", edge_count, cycles);
      end
    end

    // Report each chain
    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      $display("scan shift: chain %2d  %4d flops  %s  %4d bits compared  %0d mismatches%s", i, length[i],
               inverted[i] ? "inverted" : "true    ", compared[i], mismatches[i],
               mismatches[i] != 0 ? "  FAIL" : "");
      if (mismatches[i] != 0 || compared[i] < extra) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("scan shift: %0d of %0d chains failed", failed, CHAINS);
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
