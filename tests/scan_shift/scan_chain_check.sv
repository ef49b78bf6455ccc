// ============================================================================
// scan_chain_check.sv
// Drives and checks one scan chain in shift mode
// ============================================================================

`timescale 1ns/1ps

module scan_chain_check #(
  parameter int CHAIN = 0
) (
  input  logic clk,
  input  logic start,
  output logic scan_in,
  input  logic scan_out,
  output logic done
);

  localparam int MARGIN = 64;

  int   length;
  int   cycles;
  int   compared;
  int   mismatches;
  int   first_error;
  bit   parity;
  logic pattern [];
  logic observed [];

  // Seen delay and polarity, for the report of a broken chain
  task automatic find_delay(output int delay, output bit inverted);
    bit match;
    delay    = -1;
    inverted = 1'b0;
    for (int d = 1; d < cycles - MARGIN && delay < 0; d++) begin
      for (int polarity = 0; polarity < 2 && delay < 0; polarity++) begin
        match = 1'b1;
        for (int i = d; i < cycles && match; i++) begin
          if (observed[i] !== (pattern[i - d] ^ polarity[0])) begin
            match = 1'b0;
          end
        end
        if (match) begin
          delay    = d;
          inverted = polarity[0];
        end
      end
    end
  endtask

  initial begin
    logic [30:0] lfsr;
    int          delay;
    bit          inverted;
    string       polarity;

    scan_in = 1'b0;
    done    = 1'b0;
    if (!$value$plusargs($sformatf("length%0d=%%d", CHAIN), length) || length < 1) begin
      $display("CHAIN %0d FAIL no length given", CHAIN);
      done = 1'b1;
    end else begin
      parity = length[0];
      cycles = 2 * length + MARGIN;
      pattern  = new[cycles];
      observed = new[cycles];

      // Pattern from a 31-bit LFSR seeded by the chain number, so that a
      // crossed pair of chains shows up too
      lfsr = 31'h1234567 ^ (31'(CHAIN + 1) * 31'h9e3779b);
      for (int i = 0; i < cycles; i++) begin
        pattern[i] = lfsr[0];
        lfsr = {lfsr[29:0], lfsr[30] ^ lfsr[27]};
      end

      wait (start);

      // Shift: sample what the last edge left, then drive the next bit
      for (int i = 0; i < cycles; i++) begin
        @(negedge clk);
        observed[i] = scan_out;
        scan_in = pattern[i];
      end

      // Every bit after the fill must be the input, delayed and inverted
      // once per flop
      compared    = 0;
      mismatches  = 0;
      first_error = -1;
      for (int i = length; i < cycles; i++) begin
        compared++;
        if (observed[i] !== (pattern[i - length] ^ parity)) begin
          mismatches++;
          if (first_error < 0) begin
            first_error = i;
          end
        end
      end

      if (mismatches == 0) begin
        $display("CHAIN %0d PASS length %0d, %0d bits compared", CHAIN, length, compared);
      end else begin
        find_delay(delay, inverted);
        polarity = inverted ? "inverted" : "not inverted";
        if (delay < 0) begin
          $display("CHAIN %0d FAIL length %0d, %0d of %0d bits wrong, first at shift %0d, no delay matches",
                   CHAIN, length, mismatches, compared, first_error);
        end else begin
          $display("CHAIN %0d FAIL length %0d, %0d of %0d bits wrong, first at shift %0d, seen length %0d %s",
                   CHAIN, length, mismatches, compared, first_error, delay,
                   polarity);
        end
      end
      done = 1'b1;
    end
  end

endmodule
