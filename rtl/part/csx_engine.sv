// Compute engine: tone admission, rotating context file and the rotator array.
module csx_engine
  import csx_sched_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         comp_valid,
  input  logic [383:0] comp_data,
  output logic         comp_take,
  input  logic         rebuild_valid,
  input  logic [95:0]  rebuild_angles,
  input  logic [8:0]   rebuild_addr,
  output logic         rebuild_take,
  input  logic         comp_room,
  input  logic         rebuild_room,
  output logic         done_comp_valid,
  output logic [95:0]  done_comp_angles,
  output logic         done_rebuild_valid,
  output logic [383:0] done_rebuild_data,
  output logic [8:0]   done_rebuild_addr
);

  // A tone spends P cycles in each position of the context file and moves one position on at the
  // end of every admission cycle. Its schedule offset 0 is the cycle after admission, so offset o
  // runs in phase (o + 1) mod P at position o / P.
  localparam int NREG = 48;                // physical registers of a position
  localparam int OUT_OFS = TONE_LAT;
  localparam int NPOS = OUT_OFS / P + 1;
  localparam int OUT_POS = OUT_OFS / P;
  localparam int NOFS = TONE_LAT + P + ROT_LAT + 1;
  localparam int NFIELD = 3;
  localparam int FIELD_LO [NFIELD] = '{0, 4, 7};
  localparam int FIELD_HI [NFIELD] = '{3, 6, 17};
  localparam int FROM_REG = 0;
  localparam int FROM_IDENTITY = 1;
  localparam int FROM_ZERO = 2;

  // SCHEDULE DERIVATION
  // Logical registers are 0..31 for values and 32..47 for angles. Compression registers are placed
  // on physical registers so that their live ranges fill the gaps of the reconstruction registers.
  typedef logic [NOFS-1:0]                      span_t;
  typedef logic [2*NSLOT*2*2-1:0]               source_table_t;
  typedef logic [2*NSLOT*4-1:0]                 lane_table_t;
  typedef logic [2*NREG*NFIELD*NPOS-1:0]        live_table_t;
  typedef logic [2*NREG*6-1:0]                  map_table_t;

  // The schedule is first copied into packed tables, which elaboration reads much faster than
  // the package arrays.
  typedef logic [2*NSLOT*8-1:0] op_table_t;
  typedef logic [NSLOT*16-1:0]  slot_table_t;

  function automatic op_table_t pack_ops(int field);
    op_table_t table_bits;
    int value;
    table_bits = '0;
    for (int d = 0; d < 2; d++) begin
      for (int s = 0; s < NSLOT; s++) begin
        case (field)
          0: value = OP_KIND[d][s];
          1: value = OP_SRC_X[d][s];
          2: value = OP_SRC_Y[d][s];
          3: value = OP_SRC_Z[d][s];
          4: value = OP_ZNEG[d][s];
          5: value = OP_DST_X[d][s];
          6: value = OP_DST_Y[d][s];
          default: value = OP_DST_Z[d][s];
        endcase
        table_bits[(d*NSLOT+s)*8 +: 8] = 8'(value);
      end
    end
    return table_bits;
  endfunction

  function automatic slot_table_t pack_slots(int field);
    slot_table_t table_bits;
    for (int s = 0; s < NSLOT; s++) begin
      table_bits[s*16 +: 16] = 16'(field == 0 ? SLOT_OFS[s] : SLOT_ROT[s]);
    end
    return table_bits;
  endfunction

  localparam op_table_t OP_KIND_T = pack_ops(0);
  localparam op_table_t OP_SRC_X_T = pack_ops(1);
  localparam op_table_t OP_SRC_Y_T = pack_ops(2);
  localparam op_table_t OP_SRC_Z_T = pack_ops(3);
  localparam op_table_t OP_ZNEG_T = pack_ops(4);
  localparam op_table_t OP_DST_X_T = pack_ops(5);
  localparam op_table_t OP_DST_Y_T = pack_ops(6);
  localparam op_table_t OP_DST_Z_T = pack_ops(7);
  localparam slot_table_t SLOT_OFS_T = pack_slots(0);
  localparam slot_table_t SLOT_ROT_T = pack_slots(1);

  function automatic int op_field(op_table_t table_bits, int dir, int slot);
    return int'(signed'(table_bits[(dir*NSLOT+slot)*8 +: 8]));
  endfunction

  function automatic int slot_ofs(int slot);
    return int'(SLOT_OFS_T[slot*16 +: 16]);
  endfunction

  function automatic int slot_rot(int slot);
    return int'(SLOT_ROT_T[slot*16 +: 16]);
  endfunction

  function automatic int op_kind(int dir, int slot);
    return slot < 0 ? 0 : op_field(OP_KIND_T, dir, slot);
  endfunction

  function automatic int op_zneg(int dir, int slot);
    return op_field(OP_ZNEG_T, dir, slot);
  endfunction

  function automatic int src_x(int dir, int slot);
    return op_field(OP_SRC_X_T, dir, slot);
  endfunction

  function automatic int src_y(int dir, int slot);
    return op_field(OP_SRC_Y_T, dir, slot);
  endfunction

  function automatic int src_z(int dir, int slot);
    return 32 + op_field(OP_SRC_Z_T, dir, slot);
  endfunction

  function automatic int issue_slot(int rotator, int phase);
    for (int s = 0; s < NSLOT; s++) begin
      if (slot_rot(s) == rotator && (slot_ofs(s) + 1) % P == phase) begin
        return s;
      end
    end
    return -1;
  endfunction

  function automatic int issue_pos(int slot);
    return slot < 0 ? 0 : slot_ofs(slot) / P;
  endfunction

  function automatic int write_pos(int slot);
    return (slot_ofs(slot) + ROT_LAT) / P;
  endfunction

  // angle a of the word is a psi; 12 to 14 are the last-row phases, which the quantizer reads whole
  function automatic logic is_psi(int a);
    return a inside {3, 4, 5, 8, 9, 11};
  endfunction

  // lanes: 0 x, 1 y of a rotation, 2 zeroed y of a vectoring, 3 vectoring angle
  function automatic int lane_used(int dir, int slot, int lane);
    if (op_field(OP_KIND_T, dir, slot) == 0) begin
      return 0;
    end
    if (lane == 0) begin
      return 1;
    end
    if (lane == 1) begin
      return op_field(OP_KIND_T, dir, slot) == 2 ? 1 : 0;
    end
    return op_field(OP_KIND_T, dir, slot) == 1 ? 1 : 0;
  endfunction

  function automatic int lane_reg(int dir, int slot, int lane);
    if (lane == 0) begin
      return op_field(OP_DST_X_T, dir, slot);
    end
    if (lane == 3) begin
      return 32 + op_field(OP_DST_Z_T, dir, slot);
    end
    return op_field(OP_DST_Y_T, dir, slot);
  endfunction

  // Operands whose current value is known: the identity before the first write in reconstruction,
  // and zero after a vectoring op cleared the register.
  function automatic source_table_t operand_sources();
    source_table_t table_bits;
    int k;
    int last;
    int source;
    logic zero;
    table_bits = '0;
    for (int d = 0; d < 2; d++) begin
      for (int s = 0; s < NSLOT; s++) begin
        if (op_field(OP_KIND_T, d, s) != 0) begin
          for (int operand = 0; operand < 2; operand++) begin
            k = operand == 0 ? op_field(OP_SRC_X_T, d, s) : op_field(OP_SRC_Y_T, d, s);
            last = -1;
            zero = 1'b0;
            for (int t = 0; t < NSLOT; t++) begin
              if (op_field(OP_KIND_T, d, t) != 0 && slot_ofs(t) + ROT_LAT <= slot_ofs(s) && slot_ofs(t) + ROT_LAT > last) begin
                if (op_field(OP_DST_X_T, d, t) == k) begin
                  last = slot_ofs(t) + ROT_LAT;
                  zero = 1'b0;
                end else if (op_field(OP_DST_Y_T, d, t) == k) begin
                  last = slot_ofs(t) + ROT_LAT;
                  zero = op_field(OP_KIND_T, d, t) == 1;
                end
              end
            end
            source = last < 0 ? (d == 1 ? FROM_IDENTITY : FROM_REG) : zero ? FROM_ZERO : FROM_REG;
            table_bits[((d*NSLOT+s)*2+operand)*2 +: 2] = 2'(source);
          end
        end
      end
    end
    return table_bits;
  endfunction

  localparam source_table_t SOURCE = operand_sources();

  function automatic int operand_source(int dir, int slot, int operand);
    return int'(SOURCE[((dir*NSLOT+slot)*2+operand)*2 +: 2]);
  endfunction

  // A result is stored only if a register read or the completion uses it.
  function automatic lane_table_t stored_lanes();
    lane_table_t table_bits;
    int k;
    int write_ofs;
    int next_write;
    logic used;
    table_bits = '0;
    for (int d = 0; d < 2; d++) begin
      for (int s = 0; s < NSLOT; s++) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (lane_used(d, s, lane) != 0) begin
            k = lane_reg(d, s, lane);
            write_ofs = slot_ofs(s) + ROT_LAT;
            next_write = NOFS;
            for (int t = 0; t < NSLOT; t++) begin
              if (op_field(OP_KIND_T, d, t) != 0 && slot_ofs(t) + ROT_LAT > write_ofs && slot_ofs(t) + ROT_LAT < next_write) begin
                if (op_field(OP_DST_X_T, d, t) == k || op_field(OP_DST_Y_T, d, t) == k || (op_field(OP_KIND_T, d, t) == 1 && op_field(OP_DST_Z_T, d, t) + 32 == k)) begin
                  next_write = slot_ofs(t) + ROT_LAT;
                end
              end
            end
            used = 1'b0;
            for (int t = 0; t < NSLOT; t++) begin
              if (op_field(OP_KIND_T, d, t) != 0 && slot_ofs(t) >= write_ofs && slot_ofs(t) < next_write) begin
                if ((op_field(OP_SRC_X_T, d, t) == k && SOURCE[((d*NSLOT+t)*2)*2 +: 2] == 2'(FROM_REG)) ||
                    (op_field(OP_SRC_Y_T, d, t) == k && SOURCE[((d*NSLOT+t)*2+1)*2 +: 2] == 2'(FROM_REG)) ||
                    (op_field(OP_KIND_T, d, t) == 2 && op_field(OP_SRC_Z_T, d, t) + 32 == k)) begin
                  used = 1'b1;
                end
              end
            end
            if (OUT_OFS >= write_ofs && OUT_OFS < next_write && ((d == 1 && k < 32) || (d == 0 && k >= 32 && k < 47))) begin
              used = 1'b1;
            end
            table_bits[(d*NSLOT+s)*4+lane] = used;
          end
        end
      end
    end
    return table_bits;
  endfunction

  localparam lane_table_t STORED = stored_lanes();

  // Per logical register and field, the positions that hold a needed value (edges = 0) or that
  // need the value of the previous position at the shift edge (edges = 1).
  function automatic live_table_t live_positions(int edges);
    live_table_t table_bits;
    span_t written;
    span_t read_bits [NFIELD];
    span_t live;
    span_t pass;
    int lane;
    table_bits = '0;
    for (int d = 0; d < 2; d++) begin
      for (int k = 0; k < NREG; k++) begin
        written = '0;
        for (int f = 0; f < NFIELD; f++) begin
          read_bits[f] = '0;
        end
        for (int s = 0; s < NSLOT; s++) begin
          if (op_field(OP_KIND_T, d, s) != 0) begin
            if ((op_field(OP_SRC_X_T, d, s) == k && SOURCE[((d*NSLOT+s)*2)*2 +: 2] == 2'(FROM_REG)) ||
                (op_field(OP_SRC_Y_T, d, s) == k && SOURCE[((d*NSLOT+s)*2+1)*2 +: 2] == 2'(FROM_REG)) ||
                (op_field(OP_KIND_T, d, s) == 2 && op_field(OP_SRC_Z_T, d, s) + 32 == k)) begin
              for (int f = 0; f < NFIELD; f++) begin
                read_bits[f] = read_bits[f] | (span_t'(1) << slot_ofs(s));
              end
            end
            lane = -1;
            if (op_field(OP_DST_X_T, d, s) == k) begin
              lane = 0;
            end else if (op_field(OP_DST_Y_T, d, s) == k) begin
              lane = op_field(OP_KIND_T, d, s) == 2 ? 1 : 2;
            end else if (op_field(OP_KIND_T, d, s) == 1 && op_field(OP_DST_Z_T, d, s) + 32 == k) begin
              lane = 3;
            end
            if (lane >= 0 && STORED[(d*NSLOT+s)*4+lane]) begin
              written = written | (span_t'(1) << (slot_ofs(s) + ROT_LAT));
            end
          end
        end
        if (d == 1 && k < 32) begin
          read_bits[1] = read_bits[1] | (span_t'(1) << OUT_OFS);
          read_bits[2] = read_bits[2] | (span_t'(1) << OUT_OFS);
        end
        if (d == 0 && k >= 32 && k < 47) begin
          read_bits[2] = read_bits[2] | (span_t'(1) << OUT_OFS);
          if (!is_psi(k - 32)) begin
            read_bits[0] = read_bits[0] | (span_t'(1) << OUT_OFS);
            read_bits[1] = read_bits[1] | (span_t'(1) << OUT_OFS);
          end
        end
        for (int f = 0; f < NFIELD; f++) begin
          live = read_bits[f];
          pass = ~(written >> 1);
          for (int step = 1; step < NOFS; step = step * 2) begin
            live = live | ((live >> step) & pass);
            pass = pass & (pass >> step);
          end
          for (int q = 0; q < NPOS; q++) begin
            if (edges == 0) begin
              table_bits[((d*NREG+k)*NFIELD+f)*NPOS+q] = |live[q*P +: P];
            end else begin
              table_bits[((d*NREG+k)*NFIELD+f)*NPOS+q] = q > 0 && !written[q*P] && live[q*P];
            end
          end
        end
      end
    end
    return table_bits;
  endfunction

  localparam live_table_t OCCUPIED = live_positions(0);
  localparam live_table_t CARRIED = live_positions(1);

  // Greedy placement of the compression registers, largest first, on the physical register whose
  // reconstruction occupancy covers most of it.
  function automatic map_table_t register_map();
    map_table_t table_bits;
    logic [NPOS-1:0] occupied [NREG*NFIELD];
    logic [NPOS-1:0] taken [NREG];
    logic [NPOS-1:0] span;
    logic [NPOS-1:0] field_span;
    logic [NREG-1:0] placed;
    int size [NREG];
    int best;
    int best_size;
    int best_cost;
    int cost;
    int target;
    table_bits = '0;
    placed = '0;
    for (int k = 0; k < NREG; k++) begin
      table_bits[(NREG+k)*6 +: 6] = 6'(k);
      taken[k] = '0;
      size[k] = 0;
      for (int f = 0; f < NFIELD; f++) begin
        occupied[k*NFIELD+f] = OCCUPIED[((NREG+k)*NFIELD+f)*NPOS +: NPOS];
        field_span = OCCUPIED[(k*NFIELD+f)*NPOS +: NPOS];
        for (int q = 0; q < NPOS; q++) begin
          size[k] = size[k] + (field_span[q] ? FIELD_HI[f] - FIELD_LO[f] + 1 : 0);
        end
      end
    end
    for (int n = 0; n < NREG; n++) begin
      best = 0;
      best_size = -1;
      for (int k = 0; k < NREG; k++) begin
        if (!placed[k] && size[k] > best_size) begin
          best = k;
          best_size = size[k];
        end
      end
      placed[best] = 1'b1;
      span = '0;
      for (int f = 0; f < NFIELD; f++) begin
        span = span | OCCUPIED[(best*NFIELD+f)*NPOS +: NPOS];
      end
      target = best;
      best_cost = 1 << 30;
      for (int p = 0; p < NREG; p++) begin
        if ((taken[p] & span) == '0) begin
          cost = 0;
          for (int f = 0; f < NFIELD; f++) begin
            field_span = OCCUPIED[(best*NFIELD+f)*NPOS +: NPOS] & ~occupied[p*NFIELD+f];
            for (int q = 0; q < NPOS; q++) begin
              cost = cost + (field_span[q] ? FIELD_HI[f] - FIELD_LO[f] + 1 : 0);
            end
          end
          if (cost < best_cost || (cost == best_cost && p == best)) begin
            best_cost = cost;
            target = p;
          end
        end
      end
      table_bits[best*6 +: 6] = 6'(target);
      taken[target] = taken[target] | span;
      for (int f = 0; f < NFIELD; f++) begin
        occupied[target*NFIELD+f] = occupied[target*NFIELD+f] | OCCUPIED[((best*NFIELD+f))*NPOS +: NPOS];
      end
    end
    return table_bits;
  endfunction

  localparam map_table_t MAP = register_map();

  function automatic int phys(int dir, int k);
    return int'(MAP[(dir*NREG+k)*6 +: 6]);
  endfunction

  // Flat tables over physical registers, entry (q, p) at index q * NREG + p.
  function automatic int max_writers();
    int count [NPOS*NREG];
    int most;
    int index;
    most = 1;
    for (int i = 0; i < NPOS * NREG; i++) begin
      count[i] = 0;
    end
    for (int s = 0; s < NSLOT; s++) begin
      for (int d = 0; d < 2; d++) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (lane_used(d, s, lane) != 0 && STORED[(d*NSLOT+s)*4+lane]) begin
            index = write_pos(s) * NREG + phys(d, lane_reg(d, s, lane));
            count[index] = count[index] + 1;
            if (count[index] > most) begin
              most = count[index];
            end
          end
        end
      end
    end
    return most;
  endfunction

  localparam int MAXW = max_writers();

  typedef logic [NPOS*NREG*8-1:0]         count_table_t;
  typedef logic [NPOS*NREG*MAXW*10-1:0]   writer_table_t;
  typedef logic [NPOS*NREG*NFIELD-1:0]    shift_table_t;

  // writer n of entry (q, p), coded 8 * slot + 4 * dir + lane
  function automatic writer_table_t writer_codes();
    writer_table_t table_bits;
    int count [NPOS*NREG];
    int index;
    table_bits = '0;
    for (int i = 0; i < NPOS * NREG; i++) begin
      count[i] = 0;
    end
    for (int s = 0; s < NSLOT; s++) begin
      for (int d = 0; d < 2; d++) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (lane_used(d, s, lane) != 0 && STORED[(d*NSLOT+s)*4+lane]) begin
            index = write_pos(s) * NREG + phys(d, lane_reg(d, s, lane));
            table_bits[10*(index*MAXW+count[index]) +: 10] = 10'(8 * s + 4 * d + lane);
            count[index] = count[index] + 1;
          end
        end
      end
    end
    return table_bits;
  endfunction

  function automatic count_table_t writer_counts();
    count_table_t table_bits;
    int count [NPOS*NREG];
    int index;
    for (int i = 0; i < NPOS * NREG; i++) begin
      count[i] = 0;
    end
    for (int s = 0; s < NSLOT; s++) begin
      for (int d = 0; d < 2; d++) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (lane_used(d, s, lane) != 0 && STORED[(d*NSLOT+s)*4+lane]) begin
            index = write_pos(s) * NREG + phys(d, lane_reg(d, s, lane));
            count[index] = count[index] + 1;
          end
        end
      end
    end
    for (int i = 0; i < NPOS * NREG; i++) begin
      table_bits[8*i +: 8] = 8'(count[i]);
    end
    return table_bits;
  endfunction

  // The value entering position q is needed only if some direction reads it (or completes with it)
  // before overwriting it. Otherwise the register holds, so the copy in q - 1 loses its load.
  function automatic shift_table_t shift_needs();
    shift_table_t table_bits;
    int p;
    table_bits = '0;
    for (int d = 0; d < 2; d++) begin
      for (int k = 0; k < NREG; k++) begin
        p = int'(MAP[(d*NREG+k)*6 +: 6]);
        for (int q = 1; q < NPOS; q++) begin
          for (int f = 0; f < NFIELD; f++) begin
            if (CARRIED[((d*NREG+k)*NFIELD+f)*NPOS+q]) begin
              table_bits[(q*NREG+p)*NFIELD+f] = 1'b1;
            end
          end
        end
      end
    end
    return table_bits;
  endfunction

  localparam count_table_t WRITER_COUNT = writer_counts();
  localparam writer_table_t WRITER_CODE = writer_codes();
  localparam shift_table_t SHIFT_NEED = shift_needs();

  // Per physical register: the first position with a write, and the input value placed there at
  // admission plus one (0: none).
  typedef logic [NREG*8-1:0] reg_table_t;

  function automatic reg_table_t register_facts(int what);
    reg_table_t table_bits;
    int first;
    int value;
    table_bits = '0;
    for (int p = 0; p < NREG; p++) begin
      first = NPOS;
      for (int q = NPOS - 1; q >= 0; q--) begin
        if (WRITER_COUNT[8*(q*NREG+p) +: 8] != 8'd0) begin
          first = q;
        end
      end
      value = 0;
      for (int j = 0; j < 32; j++) begin
        if (int'(MAP[j*6 +: 6]) == p && (OCCUPIED[(j*NFIELD+2)*NPOS] | OCCUPIED[(j*NFIELD+1)*NPOS] | OCCUPIED[(j*NFIELD)*NPOS])) begin
          value = j + 1;
        end
      end
      table_bits[p*8 +: 8] = 8'(what == 0 ? first : value);
    end
    return table_bits;
  endfunction

  localparam reg_table_t FIRST_WRITE = register_facts(0);
  localparam reg_table_t INPUT_VALUE = register_facts(1);

  function automatic int writer_count(int q, int p);
    return int'(WRITER_COUNT[8*(q*NREG+p) +: 8]);
  endfunction

  function automatic int first_write_pos(int p);
    return int'(FIRST_WRITE[p*8 +: 8]);
  endfunction

  // input value placed on physical register p at admission, -1 if none
  function automatic int input_value(int p);
    return int'(INPUT_VALUE[p*8 +: 8]) - 1;
  endfunction

  function automatic logic input_angle(int p);
    return p >= 32 && p < 44;
  endfunction

  // Bits that admission always loads with the same value, kept as constants until the first write.
  function automatic logic [17:0] load_const_mask(int p);
    if (input_value(p) >= 0) begin
      return 18'h0001f;
    end
    if (!input_angle(p)) begin
      return 18'h3ffff;
    end
    if (p - 32 inside {3, 4, 5, 8, 9, 11}) begin
      return 18'h3c07f;
    end
    return 18'h3007f;
  endfunction

  function automatic logic [17:0] load_const_value(int p);
    return (input_value(p) < 0 && input_angle(p)) ? 18'h00040 : 18'h00000;
  endfunction

  function automatic logic [17:0] identity_value(int k);
    return (k % 2 == 0 && (k / 2) % 5 == 0) ? 18'h08000 : 18'h00000;
  endfunction

  // PHASE AND ADMISSION
  logic [P-1:0] phase;                     // one-hot, bit 0 is the admission cycle
  logic [P-1:0] phase_next;
  logic         comp_ready;
  logic         rebuild_ready;
  logic         pick_rebuild;
  logic         last_rebuild;
  logic         admit;

  assign phase_next = rst ? P'(1) : {phase[P-2:0], phase[P-1]};

  always_ff @(posedge clk) begin
    phase <= phase_next;
  end

  assign comp_ready = comp_valid & comp_room;
  assign rebuild_ready = rebuild_valid & rebuild_room;
  assign pick_rebuild = rebuild_ready & (~comp_ready | ~last_rebuild);
  assign comp_take = phase[0] & comp_ready & ~pick_rebuild;
  assign rebuild_take = phase[0] & pick_rebuild;
  assign admit = comp_take | rebuild_take;

  always_ff @(posedge clk) begin
    if (rst) begin
      last_rebuild <= 1'b0;
    end else if (admit) begin
      last_rebuild <= rebuild_take;
    end
  end

  // TONE STATE PER POSITION
  logic [NPOS-1:0] tone_valid;
  logic [NPOS-1:0] tone_dir;               // 1: reconstruction
  logic [NPOS-1:0] dir_next;
  logic [8:0]      tone_addr [NPOS];

  assign dir_next = rst ? '0 : phase[0] ? {tone_dir[NPOS-2:0], pick_rebuild} : tone_dir;

  always_ff @(posedge clk) begin
    if (rst) begin
      tone_valid <= '0;
    end else if (phase[0]) begin
      tone_valid <= {tone_valid[NPOS-2:0], admit};
    end
  end

  always_ff @(posedge clk) begin
    tone_dir <= dir_next;
  end

  always_ff @(posedge clk) begin
    if (phase[0]) begin
      tone_addr[0] <= rebuild_addr;
      for (int q = 1; q < NPOS; q++) begin
        tone_addr[q] <= tone_addr[q-1];
      end
    end
  end

  // ADMISSION VALUES
  logic [191:0] start_angles;
  logic [17:0]  load_value [NREG];

  csx_dequantizer u_dequantizer (
    .codes  (rebuild_angles),
    .angles (start_angles)
  );

  for (genvar p = 0; p < NREG; p++) begin : g_load
    localparam int VALUE = input_value(p);
    logic [17:0] angle;
    logic [17:0] value;

    if (input_angle(p)) begin : g_angle
      assign angle = {2'd0, start_angles[16*(p-32) +: 16]};
    end else begin : g_no_angle
      assign angle = '0;
    end

    if (VALUE >= 0) begin : g_value
      localparam int ELEMENT = VALUE / 2;
      logic [11:0] code;

      assign code = comp_data[24*ELEMENT + 12*(VALUE%2) +: 12];
      assign value = {code[11], code, 5'd0};
    end else begin : g_no_value
      assign value = '0;
    end

    if (VALUE >= 0 && input_angle(p)) begin : g_both
      assign load_value[p] = pick_rebuild ? angle : value;
    end else if (VALUE >= 0) begin : g_comp
      assign load_value[p] = value;
    end else begin : g_rebuild
      assign load_value[p] = angle;
    end
  end

  // CONTEXT FILE
  logic [NPOS-1:0][NREG-1:0][17:0] ctx;
  logic [17:0]                     rot_x [L];
  logic [17:0]                     rot_y [L];
  logic [15:0]                     rot_psi [L];    // vectoring angle held in [0, 16383]
  logic [2*NSLOT-1:0]              write_pick;     // bit 2 * slot + dir

  // A result lands at the position its tone holds after the writing edge, which is one further
  // on when that edge is also a shift edge.
  for (genvar s = 0; s < NSLOT; s++) begin : g_write_pick
    for (genvar d = 0; d < 2; d++) begin : g_dir
      if (op_kind(d, s) != 0) begin : g_op
        localparam int WRITE_PHASE = (slot_ofs(s) + ROT_LAT) % P;
        localparam int BEFORE_POS = (slot_ofs(s) + ROT_LAT - 1) / P;

        assign write_pick[2*s+d] = phase[WRITE_PHASE] & (tone_dir[BEFORE_POS] == 1'(d));
      end else begin : g_idle
        assign write_pick[2*s+d] = 1'b0;
      end
    end
  end

  for (genvar q = 0; q < NPOS; q++) begin : g_pos
    for (genvar p = 0; p < NREG; p++) begin : g_reg
      localparam int NWRITE = writer_count(q, p);
      localparam bit LOADED = q == 0 && (input_value(p) >= 0 || input_angle(p));
      logic [NWRITE:0] write_hit;
      logic [17:0]     write_term [NWRITE+1];
      logic            write_enable;
      logic [17:0]     write_data;
      logic [17:0]     stored;

      for (genvar n = 0; n < NWRITE; n++) begin : g_writer
        localparam int CODE = int'(WRITER_CODE[10*((q*NREG+p)*MAXW+n) +: 10]);
        localparam int SLOT = CODE / 8;
        localparam int DIR = (CODE / 4) % 2;
        localparam int LANE = CODE % 4;
        localparam int ROT = slot_rot(SLOT);
        localparam bit PSI = LANE == 3 && is_psi(op_field(OP_DST_Z_T, DIR, SLOT));

        assign write_hit[n] = write_pick[2*SLOT+DIR];
        if (LANE == 0) begin : g_x
          assign write_term[n] = {18{write_hit[n]}} & rot_x[ROT];
        end else if (LANE == 1) begin : g_y
          assign write_term[n] = {18{write_hit[n]}} & rot_y[ROT];
        end else if (LANE == 2) begin : g_zero
          assign write_term[n] = '0;
        end else if (PSI) begin : g_psi
          assign write_term[n] = {18{write_hit[n]}} & {2'd0, rot_psi[ROT]};
        end else begin : g_angle
          assign write_term[n] = {18{write_hit[n]}} & {2'd0, rot_y[ROT][15:0]};
        end
      end
      assign write_hit[NWRITE] = 1'b0;
      assign write_term[NWRITE] = '0;

      always_comb begin
        write_data = '0;
        for (int n = 0; n <= NWRITE; n++) begin
          write_data = write_data | write_term[n];
        end
      end
      assign write_enable = |write_hit;

      for (genvar f = 0; f < NFIELD; f++) begin : g_field
        localparam int LO = FIELD_LO[f];
        localparam int HI = FIELD_HI[f];
        localparam bit SHIFT = SHIFT_NEED[(q*NREG+p)*NFIELD+f];

        if (LOADED) begin : g_load
          logic [HI:LO] value;

          always_ff @(posedge clk) begin
            if (write_enable) begin
              value <= write_data[HI:LO];
            end else if (phase[0]) begin
              value <= load_value[p][HI:LO];
            end
          end
          assign stored[HI:LO] = value;
        end else if (SHIFT || NWRITE > 0) begin : g_keep
          logic [HI:LO] value;

          always_ff @(posedge clk) begin
            if (write_enable) begin
              value <= write_data[HI:LO];
            end else if (SHIFT && phase[0]) begin
              value <= ctx[q-1][p][HI:LO];
            end
          end
          assign stored[HI:LO] = value;
        end else begin : g_unused
          assign stored[HI:LO] = '0;
        end
      end

      // bits that no write has touched yet still hold the admission constants
      if (q < first_write_pos(p)) begin : g_const
        assign ctx[q][p] = (stored & ~load_const_mask(p)) | (load_const_value(p) & load_const_mask(p));
      end else begin : g_plain
        assign ctx[q][p] = stored;
      end
    end
  end

  // ROTATOR ARRAY
  // Operand selects are registered from the next phase and directions, which keeps the wide
  // fan-out of the phase counter off the operand multiplexers.
  for (genvar r = 0; r < L; r++) begin : g_rot
    logic [2*P-1:0] pick_next;
    logic [2*P-1:0] pick;
    logic [2*P-1:0] pick_vec;
    logic [2*P-1:0] pick_zneg;
    logic [17:0]    pick_x [2*P];
    logic [17:0]    pick_y [2*P];
    logic [15:0]    pick_z [2*P];
    logic [17:0]    operand_x;
    logic [17:0]    operand_y;
    logic [15:0]    operand_z;

    for (genvar ph = 0; ph < P; ph++) begin : g_phase
      localparam int SLOT = issue_slot(r, ph);
      localparam int POS = issue_pos(SLOT);

      for (genvar d = 0; d < 2; d++) begin : g_dir
        localparam int KIND = op_kind(d, SLOT);

        if (KIND != 0) begin : g_op
          localparam int SRC_X = src_x(d, SLOT);
          localparam int SRC_Y = src_y(d, SLOT);
          localparam int FROM_X = operand_source(d, SLOT, 0);
          localparam int FROM_Y = operand_source(d, SLOT, 1);
          logic [17:0] value_x;
          logic [17:0] value_y;

          assign pick_next[2*ph+d] = phase_next[ph] & (dir_next[POS] == 1'(d));
          assign pick_vec[2*ph+d] = KIND == 1;
          assign pick_zneg[2*ph+d] = op_zneg(d, SLOT) != 0;

          if (FROM_X == FROM_REG) begin : g_x_reg
            assign value_x = ctx[POS][phys(d, SRC_X)];
          end else if (FROM_X == FROM_IDENTITY) begin : g_x_identity
            assign value_x = identity_value(SRC_X);
          end else begin : g_x_zero
            assign value_x = '0;
          end

          if (FROM_Y == FROM_REG) begin : g_y_reg
            assign value_y = ctx[POS][phys(d, SRC_Y)];
          end else if (FROM_Y == FROM_IDENTITY) begin : g_y_identity
            assign value_y = identity_value(SRC_Y);
          end else begin : g_y_zero
            assign value_y = '0;
          end

          assign pick_x[2*ph+d] = {18{pick[2*ph+d]}} & value_x;
          assign pick_y[2*ph+d] = {18{pick[2*ph+d]}} & value_y;
          if (KIND == 2) begin : g_angle
            localparam int SRC_Z = phys(d, src_z(d, SLOT));

            assign pick_z[2*ph+d] = {16{pick[2*ph+d]}} & ctx[POS][SRC_Z][15:0];
          end else begin : g_none
            assign pick_z[2*ph+d] = '0;
          end
        end else begin : g_idle
          assign pick_next[2*ph+d] = 1'b0;
          assign pick_vec[2*ph+d] = 1'b0;
          assign pick_zneg[2*ph+d] = 1'b0;
          assign pick_x[2*ph+d] = '0;
          assign pick_y[2*ph+d] = '0;
          assign pick_z[2*ph+d] = '0;
        end
      end
    end

    always_ff @(posedge clk) begin
      pick <= pick_next;
    end

    always_comb begin
      operand_x = '0;
      operand_y = '0;
      operand_z = '0;
      for (int n = 0; n < 2 * P; n++) begin
        operand_x = operand_x | pick_x[n];
        operand_y = operand_y | pick_y[n];
        operand_z = operand_z | pick_z[n];
      end
    end

    csx_rotator u_rotator (
      .clk     (clk),
      .in_vec  (|(pick & pick_vec)),
      .in_zneg (|(pick & pick_zneg)),
      .in_x    (operand_x),
      .in_y    (operand_y),
      .in_z    (operand_z),
      .out_x   (rot_x[r]),
      .out_y   (rot_y[r])
    );

    // A psi is stored as it will be sent, so that the rotations by it match the quantized word.
    assign rot_psi[r] = rot_y[r][15] ? 16'd0 : rot_y[r][14] ? 16'h3fff : rot_y[r][15:0];
  end

  // COMPLETION
  // The finished tone is sampled in the cycle its last result becomes visible and leaves through
  // registers one cycle later. Both directions share the data register.
  localparam int DONE_PHASE = (OUT_OFS + 1) % P;
  logic [191:0] final_angles;
  logic [47:0]  final_phases;
  logic [95:0]  final_codes;
  logic [383:0] final_matrix;
  logic [383:0] done_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_comp_valid <= 1'b0;
      done_rebuild_valid <= 1'b0;
    end else begin
      done_comp_valid <= phase[DONE_PHASE] & tone_valid[OUT_POS] & ~tone_dir[OUT_POS];
      done_rebuild_valid <= phase[DONE_PHASE] & tone_valid[OUT_POS] & tone_dir[OUT_POS];
    end
  end

  for (genvar a = 0; a < 12; a++) begin : g_final_angle
    assign final_angles[16*a +: 16] = ctx[OUT_POS][phys(0, 32 + a)][15:0];
  end

  for (genvar i = 0; i < 3; i++) begin : g_final_phase
    assign final_phases[16*i +: 16] = ctx[OUT_POS][phys(0, 44 + i)][15:0];
  end

  csx_quantizer u_quantizer (
    .angles (final_angles),
    .phases (final_phases),
    .codes  (final_codes)
  );

  // round to 12 bits: (v + 16) >>> 5 is (v >>> 4) + 1, halved
  for (genvar i = 0; i < 32; i++) begin : g_round
    logic [17:0] value;
    logic [14:0] half_up;
    logic [13:0] rounded;

    assign value = ctx[OUT_POS][phys(1, i)];
    assign half_up = {value[17], value[17:4]} + 15'd1;
    assign rounded = half_up[14:1];
    assign final_matrix[12*i +: 12] = (rounded[13:11] == 3'b000 || rounded[13:11] == 3'b111) ? rounded[11:0] :
                                      rounded[13] ? 12'h800 : 12'h7ff;
  end

  always_ff @(posedge clk) begin
    done_data <= {final_matrix[383:96], tone_dir[OUT_POS] ? final_matrix[95:0] : final_codes};
    done_rebuild_addr <= tone_addr[OUT_POS];
  end

  assign done_comp_angles = done_data[95:0];
  assign done_rebuild_data = done_data;

endmodule
