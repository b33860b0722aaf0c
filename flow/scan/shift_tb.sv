module shift_tb;

  `include "chains.svh"

  localparam int CHAINS = 8;
  localparam int FLUSH_BITS = 128;

  logic       clk = 1'b0;
  logic       por_n = 1'b1;
  logic       rst_n = 1'b1;
  logic       cfg_rst_n = 1'b1;
  logic       scan_en = 1'b1;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  // Functional inputs stay unconnected, because the checks read only the chains and the synchronisers' reset inputs.
  vbe dut (
    .clk       (clk),
    .por_n     (por_n),
    .rst_n     (rst_n),
    .cfg_rst_n (cfg_rst_n),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  always #5000 clk = ~clk;

  int failures = 0;
  int changed;
  bit pattern [CHAINS][LONGEST + FLUSH_BITS];
  bit loaded [CHAINS][LONGEST];
  bit captured [2][CHAINS][LONGEST];

  // one shift cycle from a falling edge
  task automatic cycle(input logic [7:0] bits, output logic [7:0] sampled);
    sampled = scan_out;
    scan_in = bits;
    @(posedge clk);
    @(negedge clk);
  endtask

  // xorshift, so that every simulator draws the same pattern
  int unsigned state = 32'h1234_5678;
  function automatic bit draw();
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state[0];
  endfunction

  // The state of flop p after a load is the bit shifted in at cycle (LONGEST - 1 - p), inverted at every flop up to
  // and including p, since each SDFH flop drives its QN onto the next scan input.
  function automatic bit loaded_value(int chain, int position);
    return pattern[chain][LONGEST - 1 - position] ^ ((position + 1) % 2 == 1);
  endfunction

  initial begin
    logic [7:0] bits;
    logic [7:0] sampled;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int t = 0; t < LONGEST + FLUSH_BITS; t++) begin
        pattern[chain][t] = draw();
      end
    end
    @(negedge clk);

    // flush, each bit out after the chain's length and inverted when the length is odd
    for (int t = 0; t < LONGEST + FLUSH_BITS; t++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        bits[chain] = pattern[chain][t];
      end
      cycle(bits, sampled);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (t >= chain_length(chain)) begin
          if (sampled[chain] !== (pattern[chain][t - chain_length(chain)] ^ (chain_length(chain) % 2 == 1))) begin
            if (failures < 10) begin
              $display("FAIL flush chain %0d: bit %0d came out as %b after %0d cycles", chain,
                       t - chain_length(chain), sampled[chain], chain_length(chain));
            end
            failures++;
          end
        end
      end
    end
    $display("flush: %0d cycles, chain lengths %0d %0d %0d %0d %0d %0d %0d %0d", LONGEST + FLUSH_BITS, chain_length(0),
             chain_length(1), chain_length(2), chain_length(3), chain_length(4), chain_length(5), chain_length(6),
             chain_length(7));

    // capture, with the resets high and then low
    for (int round = 0; round < 2; round++) begin
      for (int t = 0; t < LONGEST; t++) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          bits[chain] = pattern[chain][t];
        end
        cycle(bits, sampled);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        for (int position = 0; position < chain_length(chain); position++) begin
          loaded[chain][position] = loaded_value(chain, position);
        end
      end
      scan_en = 1'b0;
      rst_n = round == 0;
      cfg_rst_n = round == 0;
      @(posedge clk);
      @(negedge clk);
      scan_en = 1'b1;
      rst_n = 1'b1;
      cfg_rst_n = 1'b1;

      // after u unload cycles scan_out shows flop (length - 1 - u), inverted once per cycle
      for (int u = 0; u < LONGEST; u++) begin
        cycle('0, sampled);
        for (int chain = 0; chain < CHAINS; chain++) begin
          if (u < chain_length(chain)) begin
            captured[round][chain][chain_length(chain) - 1 - u] = sampled[chain] ^ (u % 2 == 1);
          end
        end
      end
      begin
        changed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
          for (int position = 0; position < chain_length(chain); position++) begin
            changed += int'(captured[round][chain][position] != loaded[chain][position]);
          end
        end
        $display("capture %0d: %0d of %0d flops changed at the capture edge", round, changed, TOTAL);
        if (changed == 0) begin
          $display("FAIL capture %0d: no flop changed at the capture edge", round);
          failures++;
        end
      end
    end

    // each first stage on clk takes its reset input at the capture edge
    for (int stage = 0; stage < FIRST_STAGES; stage++) begin
      if (captured[0][first_stage_chain(stage)][first_stage_position(stage)] ==
          captured[1][first_stage_chain(stage)][first_stage_position(stage)]) begin
        $display("FAIL capture: the synchroniser first stage at chain %0d position %0d ignored its reset input",
                 first_stage_chain(stage), first_stage_position(stage));
        failures++;
      end
    end

    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL %0d", failures);
    end
    $finish;
  end

endmodule
