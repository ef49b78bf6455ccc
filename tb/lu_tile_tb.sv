// =============================================================================
// lu_tile_tb.sv            Self-checking testbench of the systolic tile
// =============================================================================

`timescale 1ns/1ps

module lu_tile_tb;

  localparam int TIMELINE            = 131072;
  localparam int DOT_COUNT           = 2000;
  localparam int FMA_COUNT           = 20000;
  localparam int CORNER_COUNT        = 40320;
  localparam int STICKY_COMBINATIONS = 30 * 7 * 2;
  localparam int SWEEP_TRIALS        = 56;
  localparam int SUM_BITS            = 384;
  localparam int MAX_ERRORS          = 20;

  // ===========================================================================
  // Device under test
  // ===========================================================================
  `include "lu_tile_ports.svh"

  // ===========================================================================
  // Schedule types
  // ===========================================================================
  // Tag layout: [0] valid, [1] select, [2] last
  typedef struct {
    int pe;
    int acc;
    int slot;
    bit valid;
    bit last;
    int record;
    bit first;
  } op_t;

  typedef struct {
    logic [15:0] data;
    logic [2:0]  tag;
  } lane_t;

  typedef struct {
    logic [31:0] value [4][2];
  } c_set_t;

  typedef struct {
    logic [31:0] c      [4][2];
    logic [15:0] a      [8][2][2];
    logic [15:0] b      [8][2][2];
    logic [31:0] result [4][2];
  } pass_t;

  // ===========================================================================
  // Schedule and expected outputs
  // ===========================================================================
  // A slot is one op position at PE(0,0). Row r of slot s is driven on a_in at
  // edge s+r and column c on b_in at edge s+c, so PE(r,c) captures both at
  // edge s+r+c and writes its accumulator at edge s+r+c+3. Edges count the
  // clock edges that the runner does not hold.
  class tile_plan;

    logic [15:0] a_slot_data [2][TIMELINE];
    logic [2:0]  a_slot_tag  [2][TIMELINE];
    logic [15:0] b_slot_data [2][TIMELINE];
    logic [2:0]  b_slot_tag  [2][TIMELINE];

    logic        edge_rst      [TIMELINE];
    logic        edge_shift    [TIMELINE];
    logic        edge_pipe_en  [TIMELINE];
    logic        edge_acc_en   [TIMELINE];
    logic        edge_drain_en [TIMELINE];
    logic [31:0] edge_din      [2][TIMELINE];

    logic [31:0] exp_dout         [2][TIMELINE];
    logic        exp_dout_known   [2][TIMELINE];
    int          exp_dout_record  [2][TIMELINE];
    logic [15:0] exp_a_data       [2][TIMELINE];
    logic        exp_a_data_known [2][TIMELINE];
    logic [2:0]  exp_a_tag        [2][TIMELINE];
    logic [2:0]  exp_a_tag_known  [2][TIMELINE];
    logic [15:0] exp_b_data       [2][TIMELINE];
    logic        exp_b_data_known [2][TIMELINE];
    logic [2:0]  exp_b_tag        [2][TIMELINE];
    logic [2:0]  exp_b_tag_known  [2][TIMELINE];

    op_t         ops [$];
    int          op_at [TIMELINE][4];
    int          last_op_slot [4][2];
    int          open_record  [4][2];
    logic [31:0] record_c       [$];
    logic [31:0] record_result  [$];
    bit          record_checked [$];
    int          timeline_end;

    function new();
      ops.delete();
      record_c.delete();
      record_result.delete();
      record_checked.delete();
      timeline_end = 0;
      for (int p = 0; p < 4; p++)
        for (int s = 0; s < 2; s++) begin
          last_op_slot[p][s] = -100;
          open_record[p][s]  = -1;
        end
      for (int t = 0; t < TIMELINE; t++) begin
        make_bubble(t);
        edge_rst[t]      = 1'b0;
        edge_shift[t]    = 1'b0;
        edge_pipe_en[t]  = 1'b1;
        edge_acc_en[t]   = 1'b1;
        edge_drain_en[t] = 1'b1;
        edge_din[0][t]   = $urandom;
        edge_din[1][t]   = $urandom;
        for (int p = 0; p < 4; p++)
          op_at[t][p] = -1;
      end
    endfunction

    function void abort(string text);
      $display("BENCH FAIL schedule: %s", text);
      $finish;
    endfunction

    function logic [2:0] make_tag(bit valid, bit select, bit last);
      return {last, select, valid};
    endfunction

    function logic [15:0] random16();
      return 16'($urandom);
    endfunction

    // -------------------------------------------------------------------------
    // Slots
    // -------------------------------------------------------------------------
    // A bubble clears valid and last on every lane of one side only, so the
    // other side carries random tags that the AND in each PE must mask.
    function void make_bubble(int s);
      bit quiet_a;
      quiet_a = 1'($urandom);
      for (int lane = 0; lane < 2; lane++) begin
        a_slot_data[lane][s] = random16();
        b_slot_data[lane][s] = random16();
        if (quiet_a) begin
          a_slot_tag[lane][s] = make_tag(1'b0, 1'($urandom), 1'b0);
          b_slot_tag[lane][s] = 3'($urandom);
        end else begin
          a_slot_tag[lane][s] = 3'($urandom);
          b_slot_tag[lane][s] = make_tag(1'b0, 1'($urandom), 1'b0);
        end
      end
    endfunction

    function void make_silent(int s);
      for (int lane = 0; lane < 2; lane++) begin
        a_slot_data[lane][s] = random16();
        b_slot_data[lane][s] = random16();
        a_slot_tag[lane][s]  = make_tag(1'b0, 1'($urandom), 1'b0);
        b_slot_tag[lane][s]  = make_tag(1'b0, 1'($urandom), 1'b0);
      end
    endfunction

    // Two bits, for the A and B side, whose AND is want
    function logic [1:0] split_and(bit want);
      if (want)
        return 2'b11;
      case ($urandom_range(0, 2))
        0:       return 2'b00;
        1:       return 2'b01;
        default: return 2'b10;
      endcase
    endfunction

    // Lane bits of both sides of a full slot: when want is 0, one whole side
    // is cleared and the other side is random per lane.
    function void split_lanes(bit want, output logic [1:0] a_bits, output logic [1:0] b_bits);
      if (want) begin
        a_bits = 2'b11;
        b_bits = 2'b11;
      end else if ($urandom_range(0, 1) == 0) begin
        a_bits = 2'b00;
        b_bits = 2'($urandom);
      end else begin
        a_bits = 2'($urandom);
        b_bits = 2'b00;
      end
    endfunction

    function void add_op(int pe, int acc, int s, bit valid, bit last, int record, bit first);
      op_t op;
      int  write_edge;
      write_edge = s + pe / 2 + pe % 2 + 3;
      if (write_edge >= TIMELINE)
        abort($sformatf("timeline overflow at slot %0d", s));
      if (s - last_op_slot[pe][acc] < 2)
        abort($sformatf("PE %0d accumulator %0d ops at slots %0d and %0d", pe, acc, last_op_slot[pe][acc], s));
      if (valid && first && open_record[pe][acc] >= 0)
        abort($sformatf("record %0d opened over record %0d", record, open_record[pe][acc]));
      if (valid && !first && open_record[pe][acc] != record)
        abort($sformatf("record %0d continued without being opened", record));
      last_op_slot[pe][acc] = s;
      if (valid && first)
        open_record[pe][acc] = record;
      if (last)
        open_record[pe][acc] = -1;
      op.pe     = pe;
      op.acc    = acc;
      op.slot   = s;
      op.valid  = valid;
      op.last   = last;
      op.record = record;
      op.first  = first;
      ops.push_back(op);
      op_at[write_edge][pe] = ops.size() - 1;
    endfunction

    // One PE of the four gets an op; the other lanes carry no valid, no last
    function void slot_single(int s, int r, int c, int acc, logic [15:0] a, logic [15:0] b,
                              bit last, int record, bit first);
      logic [1:0] select_bits;
      logic [1:0] last_bits;
      select_bits = split_and(acc[0]);
      last_bits   = split_and(last);
      make_silent(s);
      a_slot_data[r][s] = a;
      b_slot_data[c][s] = b;
      a_slot_tag[r][s]  = make_tag(1'b1, select_bits[1], last_bits[1]);
      b_slot_tag[c][s]  = make_tag(1'b1, select_bits[0], last_bits[0]);
      add_op(r * 2 + c, acc, s, 1'b1, last, record, first);
    endfunction

    // All four PEs share the slot: row r takes a[r], column c takes b[c]
    function void slot_full(int s, logic [15:0] a [2], logic [15:0] b [2], int acc,
                            bit valid, bit last, int records [4], bit first);
      logic [1:0] a_valid, b_valid, a_select, b_select, a_last, b_last;
      split_lanes(valid, a_valid, b_valid);
      split_lanes(acc[0], a_select, b_select);
      split_lanes(last, a_last, b_last);
      for (int lane = 0; lane < 2; lane++) begin
        a_slot_data[lane][s] = a[lane];
        b_slot_data[lane][s] = b[lane];
        a_slot_tag[lane][s]  = make_tag(a_valid[lane], a_select[lane], a_last[lane]);
        b_slot_tag[lane][s]  = make_tag(b_valid[lane], b_select[lane], b_last[lane]);
      end
      if (valid || last)
        for (int pe = 0; pe < 4; pe++)
          add_op(pe, acc, s, valid, last, records[pe], first);
    endfunction

    function void slot_swap(int s, int acc);
      logic [15:0] a [2];
      logic [15:0] b [2];
      int          none [4];
      for (int lane = 0; lane < 2; lane++) begin
        a[lane] = random16();
        b[lane] = random16();
      end
      for (int pe = 0; pe < 4; pe++)
        none[pe] = -1;
      slot_full(s, a, b, acc, 1'b0, 1'b1, none, 1'b0);
    endfunction

    // -------------------------------------------------------------------------
    // Drain chain and reset
    // -------------------------------------------------------------------------
    // Four shifts load chain positions 3, 2, 1, 0 of each PE column, where
    // position 2r+s is drain register s of PE row r.
    function void place_shifts(int first_edge, int last_edge, logic [31:0] values [4][2],
                               bit noop_shifts);
      int edges [4];
      int span;
      int position;
      span = last_edge - first_edge + 1;
      if (span < 4)
        abort($sformatf("shift window %0d..%0d too short", first_edge, last_edge));
      edges[0] = first_edge + $urandom_range(0, span - 4);
      for (int k = 1; k < 4; k++)
        edges[k] = edges[k - 1] + 1 + $urandom_range(0, last_edge - edges[k - 1] - (4 - k));
      for (int k = 0; k < 4; k++) begin
        position = 3 - k;
        edge_shift[edges[k]] = 1'b1;
        for (int c = 0; c < 2; c++)
          edge_din[c][edges[k]] = values[(position / 2) * 2 + c][position % 2];
      end
      if (noop_shifts)
        for (int t = first_edge; t <= last_edge; t++)
          if (!edge_shift[t] && $urandom_range(0, 2) == 0) begin
            edge_shift[t]    = 1'b1;
            edge_drain_en[t] = 1'b0;
          end
    endfunction

    function void random_values(output logic [31:0] values [4][2]);
      for (int pe = 0; pe < 4; pe++)
        for (int s = 0; s < 2; s++)
          values[pe][s] = $urandom;
    endfunction

    // The enables are random here because rst must force them on
    function void place_reset(int first_edge, int count);
      for (int t = first_edge; t < first_edge + count; t++) begin
        edge_rst[t]      = 1'b1;
        edge_shift[t]    = 1'($urandom);
        edge_pipe_en[t]  = 1'($urandom);
        edge_acc_en[t]   = 1'($urandom);
        edge_drain_en[t] = 1'($urandom);
      end
    endfunction

    // -------------------------------------------------------------------------
    // Prediction
    // -------------------------------------------------------------------------
    function lane_t drive_a(int r, int t);
      lane_t lane;
      if (t - r < 0) begin
        lane.data = 16'h0;
        lane.tag  = 3'b000;
      end else begin
        lane.data = a_slot_data[r][t - r];
        lane.tag  = a_slot_tag[r][t - r];
      end
      return lane;
    endfunction

    function lane_t drive_b(int c, int t);
      lane_t lane;
      if (t - c < 0) begin
        lane.data = 16'h0;
        lane.tag  = 3'b000;
      end else begin
        lane.data = b_slot_data[c][t - c];
        lane.tag  = b_slot_tag[c][t - c];
      end
      return lane;
    endfunction

    // Walk the timeline as the tile is specified and store what each output
    // must show after every edge. Unknown values are not checked.
    function void predict();
      logic [15:0] stage_data       [2][2][2];
      logic        stage_data_known [2][2][2];
      logic [2:0]  stage_tag        [2][2][2];
      logic [2:0]  stage_tag_known  [2][2][2];
      logic [31:0] drain             [2][4];
      logic        drain_known       [2][4];
      int          drain_record      [2][4];
      logic [31:0] next_drain        [2][4];
      logic        next_drain_known  [2][4];
      int          next_drain_record [2][4];
      logic [31:0] acc           [4][2];
      logic        acc_known     [4][2];
      logic        acc_record_ok [4][2];
      lane_t       lane;
      bit          shifting;
      op_t         op;
      int          r;
      int          c;
      int          x;
      int          position;
      bit          dropped;

      for (int side = 0; side < 2; side++)
        for (int index = 0; index < 2; index++)
          for (int st = 0; st < 2; st++) begin
            stage_data[side][index][st]       = '0;
            stage_data_known[side][index][st] = 1'b0;
            stage_tag[side][index][st]        = '0;
            stage_tag_known[side][index][st]  = 3'b000;
          end
      for (int col = 0; col < 2; col++)
        for (int p = 0; p < 4; p++) begin
          drain[col][p]        = '0;
          drain_known[col][p]  = 1'b0;
          drain_record[col][p] = -1;
        end
      for (int p = 0; p < 4; p++)
        for (int s = 0; s < 2; s++) begin
          acc[p][s]           = '0;
          acc_known[p][s]     = 1'b0;
          acc_record_ok[p][s] = 1'b0;
        end

      if (timeline_end + 32 > TIMELINE)
        abort($sformatf("timeline of %0d edges too long", timeline_end));

      for (int t = 0; t < timeline_end; t++) begin
        // operand registers, side 0 the A rows and side 1 the B columns
        for (int side = 0; side < 2; side++)
          for (int index = 0; index < 2; index++) begin
            if (edge_rst[t]) begin
              for (int st = 0; st < 2; st++) begin
                stage_data_known[side][index][st] = 1'b0;
                stage_tag[side][index][st]        = 3'b000;
                stage_tag_known[side][index][st]  = 3'b101;
              end
            end else if (edge_pipe_en[t]) begin
              lane = (side == 0) ? drive_a(index, t) : drive_b(index, t);
              stage_data[side][index][1]       = stage_data[side][index][0];
              stage_data_known[side][index][1] = stage_data_known[side][index][0];
              stage_tag[side][index][1]        = stage_tag[side][index][0];
              stage_tag_known[side][index][1]  = stage_tag_known[side][index][0];
              stage_data[side][index][0]       = lane.data;
              stage_data_known[side][index][0] = 1'b1;
              stage_tag[side][index][0]        = lane.tag;
              stage_tag_known[side][index][0]  = 3'b111;
            end
          end
        for (int index = 0; index < 2; index++) begin
          exp_a_data[index][t]       = stage_data[0][index][1];
          exp_a_data_known[index][t] = stage_data_known[0][index][1];
          exp_a_tag[index][t]        = stage_tag[0][index][1];
          exp_a_tag_known[index][t]  = stage_tag_known[0][index][1];
          exp_b_data[index][t]       = stage_data[1][index][1];
          exp_b_data_known[index][t] = stage_data_known[1][index][1];
          exp_b_tag[index][t]        = stage_tag[1][index][1];
          exp_b_tag_known[index][t]  = stage_tag_known[1][index][1];
        end

        // drain shift
        shifting = edge_shift[t] && (edge_drain_en[t] || edge_rst[t]);
        for (int col = 0; col < 2; col++)
          for (int p = 0; p < 4; p++) begin
            if (shifting && p == 0) begin
              next_drain[col][p]        = edge_din[col][t];
              next_drain_known[col][p]  = 1'b1;
              next_drain_record[col][p] = -1;
            end else if (shifting) begin
              next_drain[col][p]        = drain[col][p - 1];
              next_drain_known[col][p]  = drain_known[col][p - 1];
              next_drain_record[col][p] = drain_record[col][p - 1];
            end else begin
              next_drain[col][p]        = drain[col][p];
              next_drain_known[col][p]  = drain_known[col][p];
              next_drain_record[col][p] = drain_record[col][p];
            end
          end

        // accumulator writes and swaps
        for (int pe = 0; pe < 4; pe++) begin
          if (op_at[t][pe] < 0)
            continue;
          op = ops[op_at[t][pe]];
          r  = pe / 2;
          c  = pe % 2;
          x  = op.slot + r + c;
          // the tags enter the tile at edge slot+min(r,c), and a reset on any
          // edge up to and including the write edge drops the op
          dropped = 1'b0;
          for (int e = op.slot + ((r < c) ? r : c); e <= t; e++)
            if (edge_rst[e])
              dropped = 1'b1;
          if (dropped)
            continue;
          for (int e = x; e <= x + 2; e++)
            if (!edge_pipe_en[e])
              abort($sformatf("op of PE %0d in flight at held edge %0d", pe, e));
          if (!(edge_acc_en[t] || edge_rst[t]) || (op.last && !(edge_drain_en[t] || edge_rst[t])))
            abort($sformatf("op of PE %0d written at held edge %0d", pe, t));

          // a record that a reset cut short has no known result
          if (op.valid && op.first) begin
            if (acc_known[pe][op.acc] && acc[pe][op.acc] !== record_c[op.record])
              abort($sformatf("record %0d starts from a wrong accumulator at edge %0d", op.record, t));
            acc_record_ok[pe][op.acc] = acc_known[pe][op.acc];
          end

          if (op.last) begin
            if (shifting)
              abort($sformatf("shift and swap on edge %0d", t));
            position = 2 * r + op.acc;
            if (op.valid) begin
              next_drain[c][position]        = record_result[op.record];
              next_drain_known[c][position]  = acc_record_ok[pe][op.acc];
              next_drain_record[c][position] = op.record;
            end else begin
              next_drain[c][position]        = acc[pe][op.acc];
              next_drain_known[c][position]  = acc_known[pe][op.acc];
              next_drain_record[c][position] = -1;
            end
            acc[pe][op.acc]           = drain[c][position];
            acc_known[pe][op.acc]     = drain_known[c][position];
            acc_record_ok[pe][op.acc] = 1'b0;
          end else if (op.valid) begin
            acc_known[pe][op.acc] = 1'b0;
          end
        end

        // accumulators are data and keep their value through reset
        if (edge_rst[t])
          for (int p = 0; p < 4; p++)
            for (int s = 0; s < 2; s++)
              acc_record_ok[p][s] = 1'b0;

        for (int col = 0; col < 2; col++) begin
          for (int p = 0; p < 4; p++) begin
            drain[col][p]        = next_drain[col][p];
            drain_known[col][p]  = next_drain_known[col][p];
            drain_record[col][p] = next_drain_record[col][p];
          end
          exp_dout[col][t]        = drain[col][3];
          exp_dout_known[col][t]  = drain_known[col][3];
          exp_dout_record[col][t] = drain_record[col][3];
        end
      end

      for (int i = 0; i < record_c.size(); i++)
        record_checked.push_back(1'b0);
    endfunction

    // -------------------------------------------------------------------------
    // Reference accumulate
    // -------------------------------------------------------------------------
    // round_rne_fp32(acc + a * b) from the exact sum of the flushed operands.
    // Generated operands keep every value inside the operating range.
    function logic [31:0] reference_fma(logic [31:0] acc, logic [15:0] a, logic [15:0] b);
      logic [SUM_BITS-1:0] acc_magnitude;
      logic [SUM_BITS-1:0] product_magnitude;
      logic [SUM_BITS-1:0] sum;
      logic [SUM_BITS-1:0] kept;
      logic [SUM_BITS-1:0] dropped;
      logic [SUM_BITS-1:0] half;
      logic [15:0]         product;
      bit                  product_sign;
      bit                  sign;
      int                  acc_lsb;
      int                  product_lsb;
      int                  low;
      int                  top;
      int                  shift;
      int                  biased;

      // flushed operands and the exact product
      product_sign      = a[15] ^ b[15];
      acc_magnitude     = '0;
      product_magnitude = '0;
      acc_lsb           = 0;
      product_lsb       = 0;
      if (acc[30:23] != 8'd0) begin
        acc_magnitude = SUM_BITS'({1'b1, acc[22:0]});
        acc_lsb       = int'(acc[30:23]) - 150;
      end
      if (a[14:7] != 8'd0 && b[14:7] != 8'd0) begin
        product     = 16'({1'b1, a[6:0]}) * 16'({1'b1, b[6:0]});
        product_lsb = int'(a[14:7]) + int'(b[14:7]) - 268;
        if (product_lsb + (product[15] ? 15 : 14) >= -126)
          product_magnitude = SUM_BITS'(product);
      end

      if (acc_magnitude == '0 && product_magnitude == '0)
        return {acc[31] & product_sign, 31'd0};
      if (acc_magnitude == '0)
        acc_lsb = product_lsb;
      if (product_magnitude == '0)
        product_lsb = acc_lsb;

      // exact signed sum on the finer grid
      low = (acc_lsb < product_lsb) ? acc_lsb : product_lsb;
      if (acc_lsb - low > SUM_BITS - 32 || product_lsb - low > SUM_BITS - 32)
        abort($sformatf("reference sum of %h and %h * %h too wide", acc, a, b));
      acc_magnitude     = acc_magnitude << (acc_lsb - low);
      product_magnitude = product_magnitude << (product_lsb - low);
      if (acc[31] == product_sign) begin
        sum  = acc_magnitude + product_magnitude;
        sign = acc[31];
      end else if (acc_magnitude >= product_magnitude) begin
        sum  = acc_magnitude - product_magnitude;
        sign = acc[31];
      end else begin
        sum  = product_magnitude - acc_magnitude;
        sign = product_sign;
      end
      if (sum == '0)
        return 32'h0;

      // one rounding to 24 bits, nearest even
      top = 0;
      for (int i = SUM_BITS - 1; i >= 0; i--)
        if (sum[i]) begin
          top = i;
          break;
        end
      if (top > 23) begin
        shift   = top - 23;
        kept    = sum >> shift;
        dropped = sum & ((SUM_BITS'(1) << shift) - 1);
        half    = SUM_BITS'(1) << (shift - 1);
        if (dropped > half || (dropped == half && kept[0]))
          kept = kept + 1;
        if (kept[24]) begin
          kept = kept >> 1;
          shift++;
        end
        biased = low + shift + 150;
      end else begin
        kept   = sum << (23 - top);
        biased = low - (23 - top) + 150;
      end

      // tiny results flush to a zero of the sum's sign
      if (biased < 1)
        return {sign, 31'd0};
      if (biased >= 254)
        abort($sformatf("reference sum of %h and %h * %h out of range", acc, a, b));
      return {sign, 8'(biased), kept[22:0]};
    endfunction

    // -------------------------------------------------------------------------
    // Accumulate corners
    // -------------------------------------------------------------------------
    // BF16 operand whose fraction has exactly zeros trailing zero bits
    // (seven or more give a power of two)
    function logic [15:0] bf16_operand(int low, int high, int zeros);
      logic [6:0] fraction;
      fraction = 7'($urandom);
      if (zeros >= 7) begin
        fraction = 7'd0;
      end else begin
        fraction        = fraction & (7'h7F << zeros);
        fraction[zeros] = 1'b1;
      end
      return {1'($urandom), 8'($urandom_range(low, high)), fraction};
    endfunction

    // Exponent field and 16-bit significand of a normal product, as the
    // multiply stage forms them
    function void product_fields(logic [15:0] a, logic [15:0] b, output int field,
                                 output logic [15:0] significand);
      logic [15:0] raw;
      raw         = 16'({1'b1, a[6:0]}) * 16'({1'b1, b[6:0]});
      field       = int'(a[14:7]) + int'(b[14:7]) - 127 + int'(raw[15]);
      significand = raw[15] ? raw : {raw[14:0], 1'b0};
    endfunction

    function int lowest_one(logic [31:0] value);
      for (int i = 0; i < 32; i++)
        if (value[i])
          return i;
      return 32;
    endfunction

    // Accumulator below the product by a shift of 1 to 30. Its lowest one p
    // lies from six places below the last kept bit up to that bit, and the
    // lost positions above p are clear, so that whether bit p counts as
    // sticky decides the rounding whenever the bits around the guard
    // position make it matter. In half the combinations the product is a
    // power of two and the accumulator has the other sign: the difference
    // then falls one binade and the sticky bit moves up to the round
    // position. The combination of shift, p and binade comes from the
    // caller, so every PE and accumulator meets each of them in turn.
    function bit corner_acc_sticky(int combination, output logic [31:0] acc, output logic [15:0] a,
                                   output logic [15:0] b);
      logic [15:0] significand16;
      logic [23:0] significand;
      int          field;
      int          p;
      int          shift;
      bit          binade;
      shift  = 1 + combination % 30;
      p      = shift - 6 + (combination / 30) % 7;
      binade = (combination / 210) % 2 == 1;
      if (p < 0)
        p = 0;
      if (p > 23)
        p = 23;
      a = bf16_operand(112, 142, binade ? 7 : $urandom_range(0, 7));
      b = bf16_operand(112, 142, binade ? 7 : $urandom_range(0, 7));
      product_fields(a, b, field, significand16);
      significand = {1'b1, 23'($urandom)};
      significand = significand & (24'hFFFFFF << p);
      significand[p] = 1'b1;
      for (int q = p + 1; q <= shift - 3 && q <= 22; q++)
        significand[q] = 1'b0;
      acc = {binade ? ~(a[15] ^ b[15]) : 1'($urandom), 8'(field - shift), significand[22:0]};
      return field - shift >= 1;
    endfunction

    // Product below the accumulator, with the product's lowest one within
    // three places of the top lost position. A quarter of the accumulators
    // are powers of two of the other sign, for the same binade fall.
    function bit corner_product_sticky(output logic [31:0] acc, output logic [15:0] a,
                                       output logic [15:0] b);
      logic [15:0] significand16;
      int          field;
      int          shift;
      a = bf16_operand(112, 142, $urandom_range(0, 7));
      b = bf16_operand(112, 142, $urandom_range(0, 7));
      product_fields(a, b, field, significand16);
      shift = lowest_one(32'(significand16)) + 8 + $urandom_range(0, 6);
      if ($urandom_range(0, 3) == 0)
        acc = {~(a[15] ^ b[15]), 8'(field + shift), 23'd0};
      else
        acc = {1'($urandom), 8'(field + shift), 23'($urandom)};
      return field + shift <= 253;
    endfunction

    // Accumulator near the negated product, a few units or one power of two
    // away in its own last place, so every normalisation depth occurs. A
    // power-of-two product minus one unit leaves a single unit below the
    // accumulator's last place.
    function bit corner_cancellation(output logic [31:0] acc, output logic [15:0] a,
                                     output logic [15:0] b);
      logic [15:0] significand16;
      logic [30:0] magnitude;
      int          field;
      longint      offset;
      if ($urandom_range(0, 3) == 0) begin
        a = bf16_operand(112, 142, 7);
        b = bf16_operand(112, 142, 7);
      end else begin
        a = bf16_operand(112, 142, $urandom_range(0, 7));
        b = bf16_operand(112, 142, $urandom_range(0, 7));
      end
      product_fields(a, b, field, significand16);
      magnitude = {8'(field), significand16[14:0], 8'd0};
      if ($urandom_range(0, 3) == 0)
        offset = longint'($urandom_range(0, 6)) - 3;
      else
        offset = (longint'(1) << $urandom_range(0, 22)) * (($urandom_range(0, 1) == 0) ? -1 : 1);
      magnitude = 31'(longint'(magnitude) + offset);
      acc = {(a[15] ^ b[15]) ^ ($urandom_range(0, 9) != 0), magnitude};
      return magnitude[30:23] >= 8'd1 && magnitude[30:23] <= 8'd253;
    endfunction

    // Any alignment within 40 binades either way
    function bit corner_alignment(output logic [31:0] acc, output logic [15:0] a,
                                  output logic [15:0] b);
      logic [15:0] significand16;
      int          field;
      int          difference;
      a = bf16_operand(100, 154, $urandom_range(0, 7));
      b = bf16_operand(100, 154, $urandom_range(0, 7));
      product_fields(a, b, field, significand16);
      difference = $urandom_range(0, 80) - 40;
      acc = {1'($urandom), 8'(field + difference), 23'($urandom)};
      return field + difference >= 1 && field + difference <= 253;
    endfunction

    // Records of eight from one generator at a time, so that every PE and
    // accumulator meets every kind; the accumulator sticky kind takes four
    // turns in seven
    function void add_corners(ref logic [95:0] records [$], input int count);
      logic [31:0] acc;
      logic [15:0] a;
      logic [15:0] b;
      bit          ok;
      int          combination;
      combination = 0;
      for (int i = 0; i < count; i++) begin
        do begin
          case ((i / 8) % 7)
            4:       ok = corner_product_sticky(acc, a, b);
            5:       ok = corner_cancellation(acc, a, b);
            6:       ok = corner_alignment(acc, a, b);
            default: ok = corner_acc_sticky(combination, acc, a, b);
          endcase
        end while (!ok);
        records.push_back({acc, a, b, reference_fma(acc, a, b)});
        if ((i / 8) % 7 < 4 && i % 8 == 7)
          combination = (combination + 1) % STICKY_COMBINATIONS;
      end
    endfunction

    // -------------------------------------------------------------------------
    // Exact integer operands
    // -------------------------------------------------------------------------
    // n * 2^e with |n| < 2^24 is exact in FP32, and with |n| < 2^8 in BF16.
    function logic [31:0] fp32_of(longint n, int e);
      longint      magnitude;
      int          top;
      logic [63:0] shifted;
      logic [31:0] result;
      if (n == 0)
        return 32'h0;
      magnitude = (n < 0) ? -n : n;
      top = 0;
      for (int i = 0; i < 24; i++)
        if (magnitude[i])
          top = i;
      shifted = 64'(magnitude) << (23 - top);
      result[31]    = (n < 0);
      result[30:23] = 8'(top + e + 127);
      result[22:0]  = shifted[22:0];
      return result;
    endfunction

    function logic [15:0] bf16_of(longint n, int e);
      logic [31:0] full;
      if (n == 0)
        return ($urandom_range(0, 1) == 1) ? 16'h8000 : 16'h0000;
      full = fp32_of(n, e);
      return full[31:16];
    endfunction

    function longint random_int(longint limit);
      return longint'($urandom_range(0, 32'(2 * limit))) - limit;
    endfunction

    // Operands n * 2^e with one exponent per lane and accumulator, so every
    // partial sum of a PE lies on one grid and stays below 2^23 steps: the
    // result is exact and the expected bits need no rounding.
    function pass_t make_pass();
      pass_t  pass;
      int     a_exp [2][2];
      int     b_exp [2][2];
      longint a_int [8][2][2];
      longint b_int [8][2][2];
      longint sum;
      longint c_int;
      int     r;
      int     c;
      for (int lane = 0; lane < 2; lane++)
        for (int s = 0; s < 2; s++) begin
          a_exp[lane][s] = $urandom_range(0, 48) - 24;
          b_exp[lane][s] = $urandom_range(0, 48) - 24;
        end
      for (int k = 0; k < 8; k++)
        for (int s = 0; s < 2; s++)
          for (int lane = 0; lane < 2; lane++) begin
            a_int[k][s][lane]  = ($urandom_range(0, 7) == 0) ? 0 : random_int(255);
            b_int[k][s][lane]  = ($urandom_range(0, 7) == 0) ? 0 : random_int(255);
            pass.a[k][s][lane] = bf16_of(a_int[k][s][lane], a_exp[lane][s]);
            pass.b[k][s][lane] = bf16_of(b_int[k][s][lane], b_exp[lane][s]);
          end
      for (int pe = 0; pe < 4; pe++)
        for (int s = 0; s < 2; s++) begin
          r = pe / 2;
          c = pe % 2;
          c_int = ($urandom_range(0, 7) == 0) ? 0 : random_int(64'd4194303);
          sum = c_int;
          for (int k = 0; k < 8; k++)
            sum += a_int[k][s][r] * b_int[k][s][c];
          pass.c[pe][s]      = fp32_of(c_int, a_exp[r][s] + b_exp[c][s]);
          pass.result[pe][s] = fp32_of(sum, a_exp[r][s] + b_exp[c][s]);
        end
      return pass;
    endfunction

    // -------------------------------------------------------------------------
    // Passes
    // -------------------------------------------------------------------------
    // Reset with the enables low, C of the first pass through the chain, a
    // swap-only op per accumulator, then C of the second pass.
    function void open_timeline(int first, logic [31:0] first_c [4][2], logic [31:0] second_c [4][2]);
      place_shifts(first, first + 3, first_c, 1'b0);
      slot_swap(first + 4, 0);
      slot_swap(first + 5, 1);
      place_shifts(first + 12, first + 15, second_c, 1'b0);
    endfunction

    // After the last pass the accumulators hold known C, so swap-only ops
    // move it to the chain, and four shifts bring it out.
    function int close_timeline(int first);
      logic [31:0] values [4][2];
      random_values(values);
      slot_swap(first, 0);
      slot_swap(first + 1, 1);
      place_shifts(first + 8, first + 11, values, 1'b0);
      return first + 20;
    endfunction

    // Sixteen full op slots from slot first on, accumulators alternating;
    // returns the slot after the pass.
    function int place_pass(pass_t pass, int first, int bubble_percent);
      logic [15:0] a [2];
      logic [15:0] b [2];
      int          records [4][2];
      int          slot;
      int          pe_records [4];
      for (int pe = 0; pe < 4; pe++)
        for (int s = 0; s < 2; s++) begin
          records[pe][s] = record_c.size();
          record_c.push_back(pass.c[pe][s]);
          record_result.push_back(pass.result[pe][s]);
        end
      slot = first;
      for (int k = 0; k < 8; k++)
        for (int s = 0; s < 2; s++) begin
          while ($urandom_range(0, 99) < bubble_percent)
            slot++;
          for (int lane = 0; lane < 2; lane++) begin
            a[lane] = pass.a[k][s][lane];
            b[lane] = pass.b[k][s][lane];
          end
          for (int pe = 0; pe < 4; pe++)
            pe_records[pe] = records[pe][s];
          slot_full(slot, a, b, s, 1'b1, k == 7, pe_records, k == 0);
          slot++;
        end
      return slot;
    endfunction

    // Passes back to back from slot first, C of the first two already in
    // place; returns the slot after the last pass.
    function int place_passes(pass_t passes [$], int first, int count, int bubble_percent,
                              bit noop_shifts);
      int          slot;
      int          end_slot;
      logic [31:0] next_c [4][2];
      slot = first;
      for (int p = 0; p < count; p++) begin
        end_slot = place_pass(passes[p], slot, bubble_percent);
        if (p + 2 < passes.size())
          next_c = passes[p + 2].c;
        else
          random_values(next_c);
        // swaps of this pass end at edge end_slot+4 and the next pass swaps
        // from edge end_slot+17 on
        place_shifts(end_slot + 5, end_slot + 16, next_c, noop_shifts);
        slot = end_slot;
      end
      return slot;
    endfunction

    // -------------------------------------------------------------------------
    // Reset sweep
    // -------------------------------------------------------------------------
    // BF16 operand and FP32 value in a narrow band, so that any op on the
    // value moves it
    function logic [15:0] band_bf16();
      return {1'($urandom), 8'($urandom_range(122, 132)), 7'($urandom)};
    endfunction

    function logic [31:0] band_fp32(logic [15:0] a, logic [15:0] b);
      logic [15:0] significand16;
      int          field;
      product_fields(a, b, field, significand16);
      return {1'($urandom), 8'(field + $urandom_range(0, 6) - 3), 23'($urandom)};
    endfunction

    function void make_band_silent(int s);
      make_silent(s);
      for (int lane = 0; lane < 2; lane++) begin
        a_slot_data[lane][s] = band_bf16();
        b_slot_data[lane][s] = band_bf16();
      end
    endfunction

    function bit reset_within(int entry_edge, int write_edge, int reset_edge, int length);
      return reset_edge <= write_edge && reset_edge + length - 1 >= entry_edge;
    endfunction

    // Every PE gets one single-op record on each accumulator, started from a
    // value swapped in before, and a reset falls on one edge of the ops' life,
    // from the entry edge to the last write edge, under every setting of the
    // pipeline and accumulator enables. An op is dropped when the reset comes
    // on or before its write edge, so its accumulator must come out of the
    // next swap-only op unchanged, and nothing may write it after the reset.
    // Returns the slot after the sweep and counts the results that must leave
    // on d_out.
    function int place_reset_sweep(int first, int trials, ref int expected);
      logic [15:0] a [2];
      logic [15:0] b [2];
      logic [15:0] a_next [2];
      logic [15:0] b_next [2];
      logic [31:0] held [4][2];
      logic [31:0] drains [4][2];
      int          records [4];
      int          slot;
      int          burst;
      int          reset_edge;
      int          enables;
      int          length;
      bit          last;

      slot = first;
      for (int trial = 0; trial < trials; trial++) begin
        burst      = slot + 16;
        reset_edge = burst + trial % 7;
        enables    = (trial / 7) % 4;

        for (int lane = 0; lane < 2; lane++) begin
          a[lane]      = band_bf16();
          b[lane]      = band_bf16();
          a_next[lane] = band_bf16();
          b_next[lane] = band_bf16();
        end
        for (int pe = 0; pe < 4; pe++) begin
          held[pe][0] = band_fp32(a[pe / 2], b[pe % 2]);
          held[pe][1] = band_fp32(a_next[pe / 2], b_next[pe % 2]);
        end
        length = $urandom_range(1, 3);
        random_values(drains);
        open_timeline(slot, held, drains);
        for (int s = burst - 4; s < burst + 12; s++)
          make_band_silent(s);

        // accumulator 0 at the burst slot, accumulator 1 one slot later
        for (int s = 0; s < 2; s++) begin
          last = 1'($urandom);
          for (int pe = 0; pe < 4; pe++) begin
            records[pe] = record_c.size();
            record_c.push_back(held[pe][s]);
            if (s == 0)
              record_result.push_back(reference_fma(held[pe][s], a[pe / 2], b[pe % 2]));
            else
              record_result.push_back(reference_fma(held[pe][s], a_next[pe / 2], b_next[pe % 2]));
            if (last && !reset_within(burst + s + ((pe / 2 < pe % 2) ? pe / 2 : pe % 2),
                                      burst + s + pe / 2 + pe % 2 + 3, reset_edge, length))
              expected++;
          end
          if (s == 0)
            slot_full(burst, a, b, 0, 1'b1, last, records, 1'b1);
          else
            slot_full(burst + 1, a_next, b_next, 1, 1'b1, last, records, 1'b1);
        end

        place_reset(reset_edge, length);
        edge_pipe_en[reset_edge] = enables[0];
        edge_acc_en[reset_edge]  = enables[1];
        slot = burst + 12;
      end
      return slot;
    endfunction

    // -------------------------------------------------------------------------
    // Test schedules
    // -------------------------------------------------------------------------
    // Dot products: eight records a pass, one per accumulator of every PE,
    // each slot serving one PE, passes back to back.
    function void build_dot(logic [319:0] vectors [$]);
      c_set_t       c_of_pass [$];
      c_set_t       c_values;
      logic [31:0]  next_c [4][2];
      logic [319:0] v;
      int           passes;
      int           base;
      int           record;
      passes = vectors.size() / 8;
      for (int p = 0; p < passes; p++) begin
        for (int pe = 0; pe < 4; pe++)
          for (int s = 0; s < 2; s++) begin
            v = vectors[p * 8 + pe * 2 + s];
            c_values.value[pe][s] = v[319:288];
            record_c.push_back(v[319:288]);
            record_result.push_back(v[31:0]);
          end
        c_of_pass.push_back(c_values);
      end
      place_reset(0, 4);
      open_timeline(4, c_of_pass[0].value, c_of_pass[1].value);
      base = 20;
      for (int p = 0; p < passes; p++) begin
        for (int k = 0; k < 8; k++)
          for (int s = 0; s < 2; s++)
            for (int pe = 0; pe < 4; pe++) begin
              record = p * 8 + pe * 2 + s;
              v = vectors[record];
              slot_single(base + k * 8 + s * 4 + pe, pe / 2, pe % 2, s,
                          v[287 - 16 * k -: 16], v[159 - 16 * k -: 16], k == 7, record, k == 0);
            end
        if (p + 2 < passes)
          next_c = c_of_pass[p + 2].value;
        else
          random_values(next_c);
        place_shifts(base + 69, base + 109, next_c, 1'b0);
        base = base + 64;
      end
      timeline_end = close_timeline(base + 50);
    endfunction

    // Single ops: each carries last, so its sum leaves through the drain and
    // the next record's accumulator enters in the same swap.
    function void build_fma(logic [95:0] vectors [$]);
      c_set_t      acc_values [$];
      c_set_t      batch_values;
      logic [31:0] values [4][2];
      logic [95:0] v;
      int          batches;
      int          base;
      int          record;
      batches = vectors.size() / 8;
      for (int b = 0; b < batches; b++) begin
        for (int j = 0; j < 8; j++) begin
          v = vectors[b * 8 + j];
          batch_values.value[j % 4][j / 4] = v[95:64];
          record_c.push_back(v[95:64]);
          record_result.push_back(v[31:0]);
        end
        acc_values.push_back(batch_values);
      end
      place_reset(0, 4);
      open_timeline(4, acc_values[0].value, acc_values[1].value);
      base = 17;
      for (int b = 0; b < batches; b++) begin
        for (int j = 0; j < 8; j++) begin
          record = b * 8 + j;
          v = vectors[record];
          slot_single(base + j, (j % 4) / 2, j % 2, j / 4, v[63:48], v[47:32], 1'b1, record, 1'b1);
        end
        if (b + 2 < batches)
          values = acc_values[b + 2].value;
        else
          random_values(values);
        place_shifts(base + 13, base + 16, values, 1'b0);
        base = base + 14 + $urandom_range(0, 1);
      end
      timeline_end = base + 20;
    endfunction

    // Full-rate passes: every PE computes in every op slot, bubbles and
    // one-sided tags in between.
    function void build_passes(int count);
      pass_t passes [$];
      int    slot;
      for (int p = 0; p < count; p++)
        passes.push_back(make_pass());
      place_reset(0, 4);
      open_timeline(4, passes[0].c, passes[1].c);
      slot = place_passes(passes, 20, count, 6, 1'b0);
      timeline_end = close_timeline(slot + 17);
    endfunction

    // Enables low after reset, no-op shifts, passes cut by resets of one to
    // three edges, then the reset sweep; returns the number of results that
    // must be checked.
    function int build_enables_reset(ref int cut_records [$]);
      pass_t       passes [$];
      logic [31:0] values [4][2];
      int          slot;
      int          end_slot;
      int          expected;

      for (int p = 0; p < 300; p++)
        passes.push_back(make_pass());

      // enables low after reset: tags stay clear and nothing moves
      place_reset(0, 4);
      for (int s = 0; s <= 26; s++)
        make_silent(s);
      random_values(values);
      place_shifts(4, 7, values, 1'b0);
      for (int t = 10; t <= 19; t++) begin
        edge_pipe_en[t]  = 1'b0;
        edge_acc_en[t]   = 1'b0;
        edge_drain_en[t] = 1'b0;
        edge_shift[t]    = 1'($urandom);
      end
      for (int s = 12; s <= 16; s++)
        for (int lane = 0; lane < 2; lane++) begin
          a_slot_tag[lane][s] = 3'($urandom);
          b_slot_tag[lane][s] = make_tag(1'b0, 1'($urandom), 1'b0);
        end

      // Each run ends with a pass that a reset cuts. Its last ops are then
      // in flight and dropped, so the chain keeps C of the next pass.
      // One-edge resets at four offsets catch a stage that keeps its tags.
      slot = 24;
      expected = 0;
      for (int run = 0; run < 6; run++) begin
        open_timeline(slot, passes[0].c, passes[1].c);
        slot = place_passes(passes, slot + 16, 20, 10, 1'b1);
        expected += 20 * 8;
        end_slot = place_pass(passes[20], slot + 6, 0);
        for (int i = 0; i < 8; i++)
          cut_records.push_back(record_c.size() - 1 - i);
        if (run < 4)
          place_reset(end_slot - run, 1);
        else
          place_reset(end_slot - $urandom_range(0, 4), run - 2);
        slot = end_slot + 6;
        for (int p = 0; p < 50; p++)
          void'(passes.pop_front());
      end
      place_shifts(slot, slot + 3, passes[0].c, 1'b0);

      slot = place_reset_sweep(slot + 6, SWEEP_TRIALS, expected);
      random_values(values);
      place_shifts(slot, slot + 3, values, 1'b0);
      timeline_end = close_timeline(slot + 6);
      return expected;
    endfunction

  endclass

  // ===========================================================================
  // Clock, watchdog and errors
  // ===========================================================================
  real      period_ns;
  real      watchdog_ns;
  string    test_name;
  int       error_count;
  int       physical_cycle;
  tile_plan plan;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    watchdog_ns = 0.0;
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    $display("BENCH FAIL watchdog: %s still running after %0.1f ns", test_name, watchdog_ns);
    $finish;
  end

  task automatic fail(string text);
    error_count++;
    $display("BENCH FAIL %s", text);
    if (error_count >= MAX_ERRORS) begin
      $display("BENCH FAIL %s stopped after %0d errors", test_name, error_count);
      $finish;
    end
  endtask

  // ===========================================================================
  // Vectors
  // ===========================================================================
  logic [319:0] dot_vectors [0:DOT_COUNT];
  logic [95:0]  fma_vectors [0:FMA_COUNT];

  // Entries start as all ones, which no record holds, to catch a short file
  task automatic load_dot(output logic [319:0] records [$]);
    for (int i = 0; i <= DOT_COUNT; i++)
      dot_vectors[i] = '1;
    $readmemh("tests/cases/dot.hex", dot_vectors);
    if (dot_vectors[DOT_COUNT - 1] == '1 || dot_vectors[DOT_COUNT] != '1) begin
      $display("BENCH FAIL tests/cases/dot.hex does not hold %0d records", DOT_COUNT);
      $finish;
    end
    for (int i = 0; i < DOT_COUNT; i++)
      records.push_back(dot_vectors[i]);
  endtask

  task automatic load_fma(output logic [95:0] records [$]);
    for (int i = 0; i <= FMA_COUNT; i++)
      fma_vectors[i] = '1;
    $readmemh("tests/cases/fma.hex", fma_vectors);
    if (fma_vectors[FMA_COUNT - 1] == '1 || fma_vectors[FMA_COUNT] != '1) begin
      $display("BENCH FAIL tests/cases/fma.hex does not hold %0d records", FMA_COUNT);
      $finish;
    end
    for (int i = 0; i < FMA_COUNT; i++)
      records.push_back(fma_vectors[i]);
  endtask

  // The bench's own accumulate must match the model on every file record
  // before it predicts the corner records
  task automatic check_reference(logic [95:0] records [$]);
    logic [31:0] expected;
    int          mismatches;
    mismatches = 0;
    foreach (records[i]) begin
      expected = plan.reference_fma(records[i][95:64], records[i][63:48], records[i][47:32]);
      if (expected !== records[i][31:0]) begin
        mismatches++;
        if (mismatches <= 5)
          $display("BENCH FAIL reference: record %0d %h + %h * %h gives %h, file %h", i,
                   records[i][95:64], records[i][63:48], records[i][47:32], expected, records[i][31:0]);
      end
    end
    if (mismatches > 0)
      fail($sformatf("reference differs from fma.hex on %0d records", mismatches));
    else
      $display("%s: reference matches fma.hex on %0d records", test_name, records.size());
  endtask

  // ===========================================================================
  // Runner
  // ===========================================================================
  task automatic drive_edge(int t);
    lane_t lane;
    for (int index = 0; index < 2; index++) begin
      lane = plan.drive_a(index, t);
      a_in_data[16 * index +: 16] = lane.data;
      a_in_tag[3 * index +: 3]    = lane.tag;
      lane = plan.drive_b(index, t);
      b_in_data[16 * index +: 16] = lane.data;
      b_in_tag[3 * index +: 3]    = lane.tag;
      d_in_data[32 * index +: 32] = plan.edge_din[index][t];
    end
    col_ctrl = {plan.edge_drain_en[t], plan.edge_acc_en[t], plan.edge_pipe_en[t], plan.edge_shift[t]};
    rst      = plan.edge_rst[t];
  endtask

  // A held cycle: every enable low and every other input random
  task automatic drive_hold();
    a_in_data = $urandom;
    a_in_tag  = 6'($urandom);
    b_in_data = $urandom;
    b_in_tag  = 6'($urandom);
    d_in_data = {$urandom, $urandom};
    col_ctrl  = {3'b000, 1'($urandom)};
    rst       = 1'b0;
  endtask

  task automatic check_edge(int t);
    logic [2:0] mask;
    for (int index = 0; index < 2; index++) begin
      if (plan.exp_a_data_known[index][t] && a_out_data[16 * index +: 16] !== plan.exp_a_data[index][t])
        fail($sformatf("%s cycle %0d edge %0d: a_out_data row %0d expected %h seen %h", test_name,
                       physical_cycle, t, index, plan.exp_a_data[index][t], a_out_data[16 * index +: 16]));
      mask = plan.exp_a_tag_known[index][t];
      if ((a_out_tag[3 * index +: 3] & mask) !== (plan.exp_a_tag[index][t] & mask))
        fail($sformatf("%s cycle %0d edge %0d: a_out_tag row %0d expected %b (mask %b) seen %b", test_name,
                       physical_cycle, t, index, plan.exp_a_tag[index][t], mask, a_out_tag[3 * index +: 3]));
      if (plan.exp_b_data_known[index][t] && b_out_data[16 * index +: 16] !== plan.exp_b_data[index][t])
        fail($sformatf("%s cycle %0d edge %0d: b_out_data column %0d expected %h seen %h", test_name,
                       physical_cycle, t, index, plan.exp_b_data[index][t], b_out_data[16 * index +: 16]));
      mask = plan.exp_b_tag_known[index][t];
      if ((b_out_tag[3 * index +: 3] & mask) !== (plan.exp_b_tag[index][t] & mask))
        fail($sformatf("%s cycle %0d edge %0d: b_out_tag column %0d expected %b (mask %b) seen %b", test_name,
                       physical_cycle, t, index, plan.exp_b_tag[index][t], mask, b_out_tag[3 * index +: 3]));
      if (plan.exp_dout_known[index][t]) begin
        if (d_out_data[32 * index +: 32] !== plan.exp_dout[index][t])
          fail($sformatf("%s cycle %0d edge %0d: d_out_data column %0d expected %h seen %h (record %0d)",
                         test_name, physical_cycle, t, index, plan.exp_dout[index][t],
                         d_out_data[32 * index +: 32], plan.exp_dout_record[index][t]));
        else if (plan.exp_dout_record[index][t] >= 0)
          plan.record_checked[plan.exp_dout_record[index][t]] = 1'b1;
      end
    end
  endtask

  // Held cycles (all enables low) are inserted at random and do not advance
  // the schedule, so every output must hold through them.
  task automatic run_timeline(int hold_percent);
    int t;
    bit hold;
    plan.predict();
    watchdog_ns = (plan.timeline_end * (100.0 / (100 - hold_percent)) * 1.5 + 200) * period_ns;
    t = 0;
    physical_cycle = 0;
    while (t < plan.timeline_end) begin
      @(negedge clk);
      if (t > 0)
        check_edge(t - 1);
      hold = hold_percent > 0 && t > 8 && !plan.edge_rst[t] && $urandom_range(0, 99) < hold_percent;
      if (hold)
        drive_hold();
      else
        drive_edge(t);
      @(posedge clk);
      physical_cycle++;
      if (!hold)
        t++;
    end
    @(negedge clk);
    check_edge(t - 1);
  endtask

  function automatic int count_checked(int skip [$]);
    int checked;
    checked = 0;
    foreach (plan.record_checked[i])
      if (plan.record_checked[i])
        checked++;
    foreach (skip[i])
      if (plan.record_checked[skip[i]])
        checked--;
    return checked;
  endfunction

  task automatic require_checked(string what, int count, int skip [$]);
    int checked;
    checked = count_checked(skip);
    if (checked != count)
      fail($sformatf("%s: %0d of %0d %s results checked on d_out", test_name, checked, count, what));
    else
      $display("%s: %0d %s results checked on d_out", test_name, checked, what);
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================
  initial begin
    logic [319:0] dot_records [$];
    logic [95:0]  fma_records [$];
    int           none [$];
    int           cut_records [$];
    int           expected;
    int           seed;

    error_count = 0;
    rst         = 1'b1;
    col_ctrl    = 4'b0000;
    scan_en     = 1'b0;
    test_mode   = 1'b0;
    scan_in     = 2'b00;
    a_in_data   = '0;
    a_in_tag    = '0;
    b_in_data   = '0;
    b_in_tag    = '0;
    d_in_data   = '0;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    if (!$value$plusargs("test=%s", test_name))
      test_name = "passes";
    plan = new();

    case (test_name)
      "dot": begin
        load_dot(dot_records);
        plan.build_dot(dot_records);
        run_timeline(0);
        require_checked("dot.hex", DOT_COUNT, none);
      end
      "fma": begin
        load_fma(fma_records);
        check_reference(fma_records);
        plan.add_corners(fma_records, CORNER_COUNT);
        plan.build_fma(fma_records);
        run_timeline(0);
        require_checked("single-op", FMA_COUNT + CORNER_COUNT, none);
      end
      "passes": begin
        plan.build_passes(400);
        run_timeline(0);
        require_checked("pass", 400 * 8, none);
      end
      "enables_reset": begin
        expected = plan.build_enables_reset(cut_records);
        run_timeline(12);
        require_checked("pass", expected, cut_records);
      end
      default:
        fail($sformatf("unknown test %s", test_name));
    endcase

    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    $finish;
  end

endmodule
