// Sample loader that writes each beat to the banks and folds the first stage of 2K and 8K.
module loader (
  input  logic         clk,
  input  logic         rst_n,

  // SAMPLE PORT
  input  logic         smp_valid,
  output logic         smp_ready,
  input  logic [191:0] smp_data,
  input  logic         smp_first,
  input  logic [2:0]   smp_chan,
  input  logic [23:0]  chan_cfg,       // ENABLE and SIZE of channel c in bits 3c+2:3c
  input  logic         allow,          // RUN, idle or loading, no table write

  // SEQUENCER
  output logic         acc_first,      // a first beat is taken this cycle
  output logic         acc_start,      // the same, for a configured channel
  output logic [2:0]   acc_chan,
  output logic [1:0]   acc_size,
  output logic         done,           // every beat is in and every write has been requested
  output logic [10:0]  fold_or,
  output logic         err_orphan,
  output logic         err_short,
  output logic         err_unconf,

  // EXCHANGE
  output logic         xc_req,
  output logic         xc_write,
  output logic [87:0]  xc_word,
  output logic [7:0]   xc_en,
  output logic         xc_flush,
  output logic         xc_take,
  input  logic         xc_ready,
  output logic         xc_fill_plain,
  output logic [191:0] xc_plain,
  output logic         xc_fill_fold,
  output logic [767:0] xc_fold,
  input  logic [383:0] xc_rd_data,     // steering slots 0 to 3
  input  logic [767:0] xc_wr_data      // write register
);

  localparam logic [1:0] MODE_IDLE = 2'd0;
  localparam logic [1:0] MODE_DROP = 2'd1;
  localparam logic [1:0] MODE_LOAD = 2'd2;
  localparam logic [1:0] MODE_CHECK = 2'd3;

  // ARITHMETIC
  function automatic logic [11:0] half_sat(input logic signed [12:0] x);
    logic signed [13:0] r;
    r = (14'(x) + 14'sd1) >>> 1;
    if (r > 14'sd2047) begin
      half_sat = 12'h7ff;
    end else if (r < -14'sd2048) begin
      half_sat = 12'h800;
    end else begin
      half_sat = r[11:0];
    end
  endfunction

  function automatic logic [23:0] fold_sum(input logic [23:0] a, input logic [23:0] b);
    fold_sum[11:0] = half_sat(13'($signed(a[11:0])) + 13'($signed(b[11:0])));
    fold_sum[23:12] = half_sat(13'($signed(a[23:12])) + 13'($signed(b[23:12])));
  endfunction

  function automatic logic [23:0] fold_diff(input logic [23:0] a, input logic [23:0] b);
    fold_diff[11:0] = half_sat(13'($signed(a[11:0])) - 13'($signed(b[11:0])));
    fold_diff[23:12] = half_sat(13'($signed(a[23:12])) - 13'($signed(b[23:12])));
  endfunction

  function automatic logic [10:0] fold_bits(input logic [11:0] x);
    fold_bits = x[10:0] ^ {11{x[11]}};
  endfunction

  // SYMBOL STATE
  logic [1:0]   mode;
  logic         checking;            // the cycle after a first beat
  logic         check_usable;
  logic [1:0]   check_size;
  logic         loading;
  logic [1:0]   size;
  logic         fold;
  logic [10:0]  beats;
  logic [10:0]  total;
  logic [10:0]  half;
  logic [8:0]   pairs;
  logic         second_half;         // fold and beats >= half
  logic         at_half;             // fold and beats == half - 1
  logic [3:0]   near_end;            // bit k: beats + k >= total
  logic         unpaced;             // not loading, or loading the first half

  assign checking = mode == MODE_CHECK;
  assign loading = mode == MODE_LOAD || (checking && check_usable);
  assign total = 11'd256 << size;
  assign half = 11'd128 << size;
  assign pairs = 9'd64 << size;

  // BEAT BUFFER
  // Every beat taken at the port goes straight into one of two entries, which are read in
  // order. room is high when an entry is free or is read this cycle, so an entry's load
  // enable comes from two registers. smp_ready is room with the symbol and sequencer terms.
  logic               ready_q;
  logic               room;
  logic               take;
  logic               write_ptr;
  logic               read_ptr;
  logic               read_ptr_n;    // inverted copy that steers the data
  logic [1:0]         entry_valid;
  logic [1:0]         entry_first;
  logic [1:0][2:0]    entry_chan;
  logic [1:0][191:0]  entry_data;
  logic               beat_valid;
  logic               both_valid;
  logic               beat_first;
  logic [2:0]         beat_chan;
  logic [191:0]       beat_data;
  logic               accept;

  assign smp_ready = ready_q;
  assign take = smp_valid && ready_q;

  assign beat_valid = entry_valid[0] || entry_valid[1];
  assign both_valid = entry_valid[0] && entry_valid[1];
  assign beat_first = read_ptr ? entry_first[1] : entry_first[0];
  assign beat_chan = read_ptr ? entry_chan[1] : entry_chan[0];
  assign beat_data = read_ptr_n ? entry_data[0] : entry_data[1];

  // The data select is a second flop, stored inverted so that synthesis keeps it apart
  // from read_ptr and the control logic does not wait for the select's buffer tree.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_ptr <= 1'b0;
      read_ptr <= 1'b0;
      read_ptr_n <= 1'b1;
      entry_valid <= '0;
    end else begin
      write_ptr <= write_ptr ^ take;
      read_ptr <= read_ptr ^ accept;
      read_ptr_n <= read_ptr ~^ accept;
      for (int k = 0; k < 2; k++) begin
        if (take && write_ptr == 1'(k)) begin
          entry_valid[k] <= 1'b1;
        end else if (accept && read_ptr == 1'(k)) begin
          entry_valid[k] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      if (room && write_ptr == 1'(k)) begin
        entry_data[k] <= smp_data;
        entry_first[k] <= smp_first;
        entry_chan[k] <= smp_chan;
      end
    end
  end

  // CHANNEL LOOKUP
  // The configuration of a first beat decides the symbol's mode, but the channel
  // registers sit across the die. The lookup goes into the sequencer events at once,
  // and is registered for each entry, so that the loader's own state takes it a cycle
  // later, in MODE_CHECK, without a path there and back within one cycle.
  logic [7:0]       usable;          // ENABLE set and SIZE not 3
  logic [1:0]       beat_usable;
  logic [1:0][1:0]  beat_size;
  logic [1:0]       entry_usable;
  logic [1:0][1:0]  entry_size;
  logic             check_entry;

  for (genvar c = 0; c < 8; c++) begin : g_usable
    assign usable[c] = chan_cfg[3*c] && chan_cfg[3*c+1 +: 2] != 2'd3;
  end

  for (genvar k = 0; k < 2; k++) begin : g_lookup
    assign beat_usable[k] = usable[entry_chan[k]];
    assign beat_size[k] = chan_cfg[3*entry_chan[k]+1 +: 2];
  end

  always_ff @(posedge clk) begin
    entry_usable <= beat_usable;
    entry_size <= beat_size;
  end

  assign check_usable = entry_usable[check_entry];
  assign check_size = entry_size[check_entry];

  // BEAT ACCEPTANCE
  logic         hold0_valid;
  logic         hold1_valid;
  logic [191:0] hold0;
  logic [191:0] hold1;
  logic         compute;
  logic         pair_free;
  logic         first_beat;
  logic         start_load;
  logic         abandon;
  logic         next_beat;
  logic         to_plain;
  logic         to_fold;
  logic         load_done;

  assign compute = hold0_valid && hold1_valid && xc_ready;
  assign pair_free = beats[0] ? (!hold1_valid || compute) : (!hold0_valid || compute);

  // A first beat is taken at once, also in the pair rhythm, because it abandons the pairs
  // in hand.
  assign accept = beat_valid && (beat_first || unpaced || pair_free);

  assign first_beat = beat_valid && beat_first;
  assign start_load = first_beat && beat_usable[read_ptr];
  assign abandon = first_beat && loading;
  assign next_beat = beat_valid && !beat_first && loading && (unpaced || pair_free);
  assign to_plain = next_beat && !second_half;
  assign to_fold = next_beat && second_half;

  // SEQUENCER EVENTS
  // The sequencer sits across the die, so it sees every event one cycle late, from these
  // registers.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acc_first <= 1'b0;
      acc_start <= 1'b0;
      done <= 1'b0;
    end else begin
      acc_first <= first_beat;
      acc_start <= start_load;
      done <= load_done;
    end
  end

  always_ff @(posedge clk) begin
    if (first_beat) begin
      check_entry <= read_ptr;
      acc_chan <= beat_chan;
      acc_size <= beat_size[read_ptr];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= MODE_IDLE;
    end else if (first_beat) begin
      mode <= MODE_CHECK;
    end else if (checking) begin
      mode <= check_usable ? MODE_LOAD : MODE_DROP;
    end else if (load_done) begin
      mode <= MODE_IDLE;
    end
  end

  // size and fold follow a cycle late. In the checking cycle the count is 1, so no compare
  // with them can hit, and the plain write of the first beat takes its flag from check_size.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      size <= '0;
      fold <= 1'b0;
    end else if (checking && check_usable) begin
      size <= check_size;
      fold <= check_size != 2'd1;
    end
  end

  // BEAT COUNT
  // The count restarts with every first beat, loaded or dropped, because it is read only
  // while loading, and this keeps the channel lookup out of its enable. The compares with
  // half and total are made a beat ahead.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats <= '0;
      second_half <= 1'b0;
      at_half <= 1'b0;
      near_end <= '0;
    end else if (first_beat) begin
      beats <= 11'd1;
      second_half <= 1'b0;
      at_half <= 1'b0;
      near_end <= '0;
    end else if (next_beat) begin
      beats <= beats + 11'd1;
      second_half <= second_half || at_half;
      at_half <= fold && beats == half - 11'd2;
      near_end <= {beats + 11'd4 >= total, near_end[3:1]};
    end
  end

  // unpaced is formed from the events of this cycle rather than from the next mode and
  // second_half, which keeps it to a few gates.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unpaced <= 1'b1;
    end else begin
      unpaced <= first_beat || load_done || !loading || !(second_half || (next_beat && at_half));
    end
  end

  // READINESS
  // smp_ready for the next cycle counts every beat taken so far, the one offered now
  // included, as a beat of the symbol that is loading. A first beat among them ends that
  // symbol early, and then smp_ready falls for a cycle it need not have. After the last beat
  // smp_ready stays low until the registered done, and from there the sequencer's phase keeps
  // allow low. allow is this cycle's value, so smp_ready follows a change of RUN one cycle late.
  logic full_idle;
  logic full_take;
  logic room_idle;
  logic room_take;

  assign full_idle = loading && (both_valid ? near_end[2] : beat_valid ? near_end[1] : near_end[0]);
  assign full_take = loading && (both_valid ? near_end[3] : beat_valid ? near_end[2] : near_end[1]);
  assign room_idle = !(both_valid && !accept);
  assign room_take = accept || !beat_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      room <= 1'b0;
    end else if (take) begin
      ready_q <= allow && !done && room_take && !full_take;
      room <= room_take;
    end else begin
      ready_q <= allow && !done && room_idle && !full_idle;
      room <= room_idle;
    end
  end

  // BEAT HOLDING
  logic       plain_valid;           // a beat after the first
  logic       plain_fill;
  logic [9:0] plain_beat;

  assign plain_fill = plain_valid || (checking && check_usable);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plain_valid <= 1'b0;
      hold0_valid <= 1'b0;
      hold1_valid <= 1'b0;
    end else begin
      plain_valid <= to_plain;
      if (abandon) begin
        hold0_valid <= 1'b0;
      end else if (to_fold && !beats[0]) begin
        hold0_valid <= 1'b1;
      end else if (compute) begin
        hold0_valid <= 1'b0;
      end
      if (abandon) begin
        hold1_valid <= 1'b0;
      end else if (to_fold && beats[0]) begin
        hold1_valid <= 1'b1;
      end else if (compute) begin
        hold1_valid <= 1'b0;
      end
    end
  end

  // The holding registers and plain_beat load whenever what they hold is not waiting to be
  // read, so their enables do not wait for the acceptance. Outside a fill their outputs
  // carry stale beats, which the exchange ignores. A held beat is always in the second
  // half, where no plain write follows, and the beat a plain write needs is loaded the cycle
  // before.
  always_ff @(posedge clk) begin
    if (first_beat || !hold0_valid || compute) begin
      hold0 <= beat_data;
    end
    if (!hold1_valid || compute) begin
      hold1 <= beat_data;
    end
    plain_beat <= first_beat ? 10'd0 : beats[9:0];
  end

  // FOLD ADDERS
  for (genvar k = 0; k < 4; k++) begin : g_word
    for (genvar l = 0; l < 4; l++) begin : g_lane
      logic [23:0] early;
      logic [23:0] late;
      assign early = xc_rd_data[96*k + 24*l +: 24];
      assign late = k >= 2 ? hold1[96*(k%2) + 24*l +: 24] : hold0[96*(k%2) + 24*l +: 24];
      assign xc_fold[96*k + 24*l +: 24] = fold_sum(early, late);
      assign xc_fold[96*(k+4) + 24*l +: 24] = fold_diff(early, late);
    end
  end

  assign xc_fill_fold = compute;
  assign xc_take = compute;
  assign xc_fill_plain = plain_fill;
  assign xc_plain = hold0;

  // PARTNER READS
  // A partner read is issued while at most one earlier read is waiting, counting the pair that
  // is folded this cycle, so the steering and read registers can hold both. A read issued with
  // a first beat is harmless, because the flush of the same cycle drops it in the exchange.
  // The word of the next read is formed a cycle ahead from the count it will have, leaving
  // out the reset by a first beat, because no read follows a first beat for eight cycles.
  logic [8:0]  read_count;
  logic [8:0]  pair_count;
  logic [8:0]  waiting;              // read_count - pair_count
  logic        reads_left;           // read_count != pairs
  logic        credit;
  logic        read_now;
  logic [8:0]  read_next;
  logic        write_now;
  logic        write_q;
  logic [87:0] write_word;
  logic [7:0]  write_en;
  logic [7:2]  write_en_upper;
  logic        write_measure;
  logic [87:0] read_word;
  logic [87:0] request_word;
  logic [7:0]  request_en;

  assign credit = waiting < 9'd2 || (waiting == 9'd2 && compute);
  assign read_now = loading && fold && reads_left && credit && !write_q && beats >= 11'd8;
  assign read_next = read_now ? read_count + 9'd1 : read_count;

  for (genvar k = 0; k < 8; k++) begin : g_read_word
    if (k < 4) begin : g_used
      assign read_word[11*k +: 11] = {1'b0, read_next[7:0], 2'(k)};
    end else begin : g_unused
      assign read_word[11*k +: 11] = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_count <= '0;
      pair_count <= '0;
    end else begin
      if (first_beat) begin
        read_count <= '0;
      end else if (read_now) begin
        read_count <= read_count + 9'd1;
      end
      if (first_beat) begin
        pair_count <= '0;
      end else if (compute) begin
        pair_count <= pair_count + 9'd1;
      end
    end
  end

  // The difference of the two counts and the compare with pairs are kept as registers, so
  // that a read decision does not wait for a subtraction.
  always_ff @(posedge clk) begin
    if (!rst_n || first_beat) begin
      waiting <= '0;
      reads_left <= 1'b1;
    end else begin
      if (read_now && !compute) begin
        waiting <= waiting + 9'd1;
      end else if (compute && !read_now) begin
        waiting <= waiting - 9'd1;
      end
      if (read_now) begin
        reads_left <= read_count != pairs - 9'd1;
      end
    end
  end

  // WRITE REQUESTS
  // The request word and slot enables are registers, chosen a cycle ahead between the write
  // that follows a fill and the next partner read.
  logic [10:0] fold_offset;
  logic [87:0] fold_word;
  logic [87:0] plain_word;

  assign fold_offset = 11'd256 << size;

  for (genvar s = 0; s < 8; s++) begin : g_fold_word
    assign fold_word[11*s +: 11] = (s >= 4 ? fold_offset : 11'd0) | {1'b0, pair_count[7:0], 2'(s%4)};
  end

  assign plain_word = {66'd0, {plain_beat, 1'b1}, {plain_beat, 1'b0}};
  assign write_word = compute ? fold_word : plain_word;
  assign write_now = compute || plain_fill;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_q <= 1'b0;
    end else begin
      write_q <= write_now;
    end
  end

  // Lanes 0 and 1 are written by every fold and every plain beat, so their
  // enables are constant. As registers without a reset that only ever load 1,
  // synthesis tied them to 1 and the netlist had no register to compare with
  // the RTL's (sign-off's rtl check, 83 registers behind them).
  assign write_en = {write_en_upper, 2'b11};

  always_ff @(posedge clk) begin
    if (compute) begin
      write_en_upper <= 6'h3f;
      write_measure <= 1'b1;
    end else if (plain_fill) begin
      write_en_upper <= 6'h00;
      write_measure <= checking ? check_size == 2'd1 : !fold;
    end
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      request_word <= write_word;
      request_en <= compute ? 8'hff : 8'h03;
    end else begin
      request_word <= read_word;
      request_en <= 8'h0f;
    end
  end

  assign xc_req = write_q || read_now;
  assign xc_write = write_q;
  assign xc_word = request_word;
  assign xc_en = request_en;
  assign xc_flush = abandon;

  // BIT COUNT
  logic [10:0] written_or;

  always_comb begin
    written_or = '0;
    for (int s = 0; s < 8; s++) begin
      for (int l = 0; l < 8; l++) begin
        if (write_en[s]) begin
          written_or = written_or | fold_bits(xc_wr_data[96*s + 12*l +: 12]);
        end
      end
    end
  end

  // A write issued in the cycle of a first beat belongs to the abandoned symbol, whether a fold
  // or a plain beat, and reaches the banks after the count has restarted, so it is not counted.
  logic write_abandoned;

  always_ff @(posedge clk) begin
    write_abandoned <= first_beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n || first_beat) begin
      fold_or <= '0;
    end else if (write_q && write_measure && !write_abandoned) begin
      fold_or <= fold_or | written_or;
    end
  end

  // COMPLETION
  // The last beat and the last pair are flagged as they go in.
  logic all_in;
  logic paired;

  always_ff @(posedge clk) begin
    if (!rst_n || first_beat) begin
      all_in <= 1'b0;
    end else if (next_beat) begin
      all_in <= near_end[1] && !near_end[0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || first_beat) begin
      paired <= 1'b0;
    end else if (compute) begin
      paired <= pair_count == pairs - 9'd1;
    end
  end

  assign load_done = loading && all_in && !plain_fill && !write_q
                && !hold0_valid && !hold1_valid && (!fold || paired);

  // ERROR EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      err_orphan <= 1'b0;
      err_short <= 1'b0;
      err_unconf <= 1'b0;
    end else begin
      err_orphan <= accept && !beat_first && mode == MODE_IDLE;
      err_short <= abandon;
      err_unconf <= first_beat && !start_load;
    end
  end

endmodule
