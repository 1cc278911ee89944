module tbl_trk (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         scan_en,

  input  logic         ret_valid,
  input  logic [7:0]   ret_tag,
  input  logic [255:0] ret_data,
  output logic         ret_credit,

  output logic         al_ready,
  output logic [5:0]   al_entry,
  output logic [1:0]   al_wrap,
  input  logic         al_valid,
  input  logic         cl_valid,
  input  logic [5:0]   cl_entry,
  input  logic [2:0]   cl_slot,
  input  logic [31:0]  cl_mask,
  input  logic         rq_valid,
  input  logic [5:0]   rq_entry,
  input  logic         ln_valid,
  input  logic [2:0]   ln_slot,
  input  logic [31:0]  ln_mask,
  input  logic [31:0]  ln_straddle,
  input  logic         we_valid,
  input  logic [2:0]   we_slot,

  output logic [7:0]   slot_free,
  input  logic         sa_valid,
  input  logic [2:0]   sa_slot,
  input  logic [1:0]   sa_count,
  input  logic [15:0]  sa_dest,

  output logic         bc_valid,
  output logic [5:0]   bc_entry,
  output logic [2:0]   bc_slot,
  output logic [31:0]  bc_mask,
  output logic [255:0] bc_data,

  output logic         ws_valid,
  output logic [2:0]   ws_slot,
  output logic [1:0]   ws_comp,
  output logic [31:0]  ws_mask,

  output logic         wb_n_valid,
  output logic         wb_n_last,
  output logic [1:0]   wb_n_comp,
  output logic [15:0]  wb_n_dest,
  output logic         wb_s_valid,
  output logic         wb_s_last,
  output logic [1:0]   wb_s_comp,
  output logic [15:0]  wb_s_dest,

  output logic         ev_return,
  output logic         ev_drop
);

  // return port register
  // the entry field is also kept decoded, so that the lookup starts from
  // one-hot selects
  // the select has four copies, for the internal lookup, for the stage's
  // bc_valid and bc_slot, and for each half of its bc_mask, so that no
  // register waits for the fanout of another, and the keep attribute stops
  // synthesis from merging them
  logic         port_valid;
  logic [7:0]   port_tag;
  logic [63:0]  port_select;
  logic [63:0]  port_select_broadcast;
  logic [63:0]  port_select_north;
  logic [63:0]  port_select_south;
  logic [255:0] port_data;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= ret_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_tag <= ret_tag;
    port_data <= ret_data;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    port_select <= 64'd1 << ret_tag[5:0];
  end

  (* keep *)
  always_ff @(posedge clk) begin
    port_select_broadcast <= 64'd1 << ret_tag[5:0];
  end

  (* keep *)
  always_ff @(posedge clk) begin
    port_select_north <= 64'd1 << ret_tag[5:0];
  end

  (* keep *)
  always_ff @(posedge clk) begin
    port_select_south <= 64'd1 << ret_tag[5:0];
  end

  assign ev_return = port_valid;

  // credits
  // the start count runs from the first edge out of reset (r + 2), and the
  // initial eight are added at r + 15 so that the first pulse is at r + 16
  localparam logic [3:0] START_GRANT = 4'd13;
  localparam logic [3:0] START_DONE = 4'd14;

  logic [3:0] start_count;
  logic [3:0] credits_owed;
  logic       credit_give;
  logic [3:0] credits_added;

  assign credit_give = port_valid | (credits_owed != 4'd0);
  assign credits_added = credits_owed + {3'd0, port_valid} + ((start_count == START_GRANT) ? 4'd8 : 4'd0);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      start_count <= 4'd0;
      credits_owed <= 4'd0;
      ret_credit <= 1'b0;
    end else begin
      if (start_count != START_DONE) begin
        start_count <= start_count + 4'd1;
      end
      credits_owed <= credits_added - {3'd0, credit_give};
      ret_credit <= credit_give;
    end
  end

  // tracker ring
  // free and open entries are told apart by the head and tail, so an entry
  // keeps only its outstanding and returned flags
  // the outstanding flag is kept split by the pass of the entry against the
  // head, current below it and previous at or above it, so that the lookup
  // needs no compare with the head
  logic [5:0]  head;
  logic [1:0]  head_wrap;
  logic [5:0]  tail;
  logic [63:0] current;
  logic [63:0] previous;
  logic [63:0] outstanding_next;
  logic [63:0] returned;
  logic [31:0] entry_mask [64];
  logic [2:0]  entry_slot [64];
  logic        retire;
  logic [5:0]  head_next;
  logic [5:0]  tail_next;

  assign al_entry = head;
  assign al_wrap = head_wrap;

  // close register
  // the coalescer's close comes out of about ten levels of its logic, and the entry gates sit early on
  // the clock tree, so the close is registered and the gates' enables are a decode. An entry is then
  // written at the edge from which its request is outstanding, in time for the first return.
  logic        close_valid;
  logic [5:0]  close_entry;
  logic [2:0]  close_slot;
  logic [31:0] close_mask;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      close_valid <= 1'b0;
    end else begin
      close_valid <= cl_valid;
    end
  end

  always_ff @(posedge clk) begin
    close_entry <= cl_entry;
    close_slot <= cl_slot;
    close_mask <= cl_mask;
  end

  for (genvar e = 0; e < 64; e++) begin : g_entry
    logic        entry_clk;
    logic [31:0] mask;
    logic [2:0]  slot;

    tbl_icg u_entry_gate (
      .clk     (clk),
      .en      (close_valid & (close_entry == 6'(e))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      mask <= close_mask;
      slot <= close_slot;
    end

    assign entry_mask[e] = mask;
    assign entry_slot[e] = slot;
  end

  // tag lookup
  // with at most 63 entries in use, an outstanding entry below the head is of
  // the current pass and one at or above it of the previous pass, so no wrap
  // is stored per entry and the tag's wrap compare comes last
  // a request is outstanding from the edge after rq_valid, because a return
  // sampled at the edge that puts it on l1_req_data cannot answer it
  // bc_mask is not qualified here, because the partitions qualify it with
  // bc_valid
  logic        use_current;
  logic        use_previous;
  logic        hit;
  logic        lookup_valid;
  logic [31:0] hit_mask;
  logic [2:0]  hit_slot;
  logic [2:0]  broadcast_slot;

  always_comb begin
    hit_mask = 32'd0;
    hit_slot = 3'd0;
    broadcast_slot = 3'd0;
    for (int e = 0; e < 64; e++) begin
      if (port_select_north[e]) begin
        hit_mask[15:0] = hit_mask[15:0] | entry_mask[e][15:0];
      end
      if (port_select_south[e]) begin
        hit_mask[31:16] = hit_mask[31:16] | entry_mask[e][31:16];
      end
      if (port_select[e]) begin
        hit_slot = hit_slot | entry_slot[e];
      end
      if (port_select_broadcast[e]) begin
        broadcast_slot = broadcast_slot | entry_slot[e];
      end
    end
  end

  assign use_current = port_valid & (port_tag[7:6] == head_wrap);
  assign use_previous = port_valid & (port_tag[7:6] == (head_wrap - 2'd1));
  assign hit = (use_current & (|(port_select & current))) | (use_previous & (|(port_select & previous)));

  assign lookup_valid = (use_current & (|(port_select_broadcast & current))) | (use_previous & (|(port_select_broadcast & previous)));

  // broadcast stage
  // the lookup and the spine get a cycle each, because together they took about 730 ps of the 600 ps
  // that the partitions leave them (flat timing, r22). The due tables see the stage's copy, so the
  // scheduler stays in step with the partitions. The keep attribute holds the spine's copy apart from
  // the due tables' one.
  logic        stage_hit;
  logic [2:0]  stage_slot;
  logic [31:0] stage_mask;

  (* keep *)
  always_ff @(posedge clk) begin
    if (core_rst) begin
      bc_valid <= 1'b0;
    end else begin
      bc_valid <= lookup_valid;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    bc_entry <= port_tag[5:0];
    bc_slot <= broadcast_slot;
    bc_mask <= hit_mask;
    bc_data <= port_data;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (core_rst) begin
      stage_hit <= 1'b0;
    end else begin
      stage_hit <= hit;
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    stage_slot <= hit_slot;
    stage_mask <= hit_mask;
  end

  // allocation and retirement
  assign retire = returned[tail];
  assign head_next = head + {5'd0, al_valid};
  assign tail_next = tail + {5'd0, retire};

  always_comb begin
    for (int e = 0; e < 64; e++) begin
      if (rq_valid && rq_entry == 6'(e)) begin
        outstanding_next[e] = 1'b1;
      end else if (hit && port_select[e]) begin
        outstanding_next[e] = 1'b0;
      end else begin
        outstanding_next[e] = current[e] | previous[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      head <= 6'd0;
      head_wrap <= 2'd0;
      tail <= 6'd0;
      al_ready <= 1'b0;
      current <= 64'd0;
      previous <= 64'd0;
      returned <= 64'd0;
    end else begin
      head <= head_next;
      if (al_valid && head == 6'd63) begin
        head_wrap <= head_wrap + 2'd1;
      end
      tail <= tail_next;
      al_ready <= (head_next + 6'd1) != tail_next;
      for (int e = 0; e < 64; e++) begin
        current[e] <= outstanding_next[e] & (6'(e) < head_next);
        previous[e] <= outstanding_next[e] & (6'(e) >= head_next);
        if (hit && port_select[e]) begin
          returned[e] <= 1'b1;
        end else if (retire && tail == 6'(e)) begin
          returned[e] <= 1'b0;
        end
      end
    end
  end

  // broadcast seen by the due tables
  // the slot is kept decoded, because the scheduler's pick starts from it
  logic [7:0]  seen_slot;
  logic [31:0] seen_mask;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      seen_slot <= 8'd0;
      ev_drop <= 1'b0;
    end else begin
      seen_slot <= stage_hit ? (8'd1 << stage_slot) : 8'd0;
      ev_drop <= port_valid & ~hit;
    end
  end

  always_ff @(posedge clk) begin
    seen_mask <= stage_mask;
  end

  // wave slots
  logic [7:0]  slot_busy;
  logic [7:0]  slot_ended;
  logic [7:0]  slot_closing;
  logic [1:0]  slot_count [8];
  logic [15:0] slot_dest [8];
  logic [7:0]  arm;
  logic [7:0]  take;
  logic        pick_final;
  logic        finish_valid;
  logic [2:0]  finish_slot;

  assign slot_free = ~slot_busy;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      arm[s] = sa_valid & (sa_slot == 3'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      slot_busy <= 8'd0;
      slot_ended <= 8'd0;
      slot_closing <= 8'd0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        if (arm[s]) begin
          slot_busy[s] <= 1'b1;
          slot_ended[s] <= 1'b0;
          slot_closing[s] <= 1'b0;
        end else begin
          if (finish_valid && finish_slot == 3'(s)) begin
            slot_busy[s] <= 1'b0;
          end
          if (we_valid && we_slot == 3'(s)) begin
            slot_ended[s] <= 1'b1;
          end
          if (take[s] && pick_final) begin
            slot_closing[s] <= 1'b1;
          end
        end
      end
    end
  end

  // A slot's fields are written on any allocation while the slot is free,
  // not only when it is armed: arm[s] comes out of the command unit's
  // lowest-free-slot encoder and was the top's worst path (-131.0 ps at the
  // field gates after the top's tree, r16). A free slot's fields are read
  // by no beat or pick, and its own arming writes them again.
  for (genvar s = 0; s < 8; s++) begin : g_slot_fields
    logic        field_clk;
    logic [1:0]  count;
    logic [15:0] dest;

    tbl_icg u_field_gate (
      .clk     (clk),
      .en      (sa_valid & ~slot_busy[s]),
      .scan_en (scan_en),
      .gclk    (field_clk)
    );

    always_ff @(posedge field_clk) begin
      count <= sa_count;
      dest <= sa_dest;
    end

    assign slot_count[s] = count;
    assign slot_dest[s] = dest;
  end

  // allocation age
  // older[i][j], kept for i < j only, is set when slot i was armed before slot j
  logic older [8][8];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 8; i++) begin
      for (int j = 0; j < 8; j++) begin
        if (i < j && arm[i]) begin
          older[i][j] <= 1'b0;
        end else if (i < j && arm[j]) begin
          older[i][j] <= 1'b1;
        end
      end
    end
  end

  // due counts and ready lanes
  // a lane's count is one-hot in due_one and due_two, and the lanes that the
  // seen broadcast completes go straight to the scheduler in the same cycle
  logic [31:0] after_one [8];
  logic [31:0] after_two [8];
  logic [31:0] ready_now [8];
  logic [7:0]  taken;
  logic [7:0]  slot_due;
  logic [7:0]  ready_any;
  logic [7:0]  has_ready;
  logic [7:0]  still_due;
  logic [7:0]  eligible;

  for (genvar s = 0; s < 8; s++) begin : g_slot_lanes
    logic        lanes_clk;
    logic        lanes_en;
    logic [31:0] seen_lanes;
    logic [31:0] due_one;
    logic [31:0] due_two;
    logic [31:0] ready;

    assign taken[s] = ln_valid & (ln_slot == 3'(s)) & (|ln_mask);
    assign seen_lanes = seen_slot[s] ? seen_mask : 32'd0;

    // counts after the broadcast seen in this cycle
    assign after_one[s] = (due_one & ~seen_lanes) | (due_two & seen_lanes);
    assign after_two[s] = due_two & ~seen_lanes;

    assign ready_now[s] = ready | (seen_lanes & due_one);

    // taking ready lanes needs no enable term, since they are either held or
    // come with the seen broadcast. The gate opens whenever the coalescer's
    // beat is in this slot, which covers taken[s]: taken[s] comes out of the
    // coalescer's lane masks and was the gate's latest enable term (-221 ps at
    // the slow corner after the top's clock tree, r14), while ln_slot is a
    // register. In the same way the gate opens on any slot allocation while
    // this slot is free, which covers arm[s]: arm[s] comes out of the command
    // unit's lowest-free-slot encoder and was the next latest term (-127 ps
    // after the top's tree in the main build of r16).
    //
    // The counts and ready lanes are cleared whenever the gate opens on a free
    // slot, not only on arming: arm[s] reached the clear of these 96 registers
    // of every slot and was the top's worst path after its tree (-83.7 ps, 478
    // endpoints, r17), while slot_busy is a register. A free slot has no lane
    // due or ready (its last group took them) and gets no beat or broadcast,
    // so its registers are already zero when the extra clears come.
    assign lanes_en = core_rst | (sa_valid & ~slot_busy[s]) | (ln_slot == 3'(s)) | seen_slot[s] | ready_any[s];

    tbl_icg u_lanes_gate (
      .clk     (clk),
      .en      (lanes_en),
      .scan_en (scan_en),
      .gclk    (lanes_clk)
    );

    always_ff @(posedge lanes_clk) begin
      if (core_rst || !slot_busy[s]) begin
        due_one <= 32'd0;
        due_two <= 32'd0;
        ready <= 32'd0;
      end else begin
        for (int l = 0; l < 32; l++) begin
          if (taken[s] && ln_mask[l]) begin
            due_one[l] <= ~ln_straddle[l];
            due_two[l] <= ln_straddle[l];
          end else begin
            due_one[l] <= after_one[s][l];
            due_two[l] <= after_two[s][l];
          end
        end
        ready <= take[s] ? 32'd0 : ready_now[s];
      end
    end
  end

  // eligibility flags
  // the 32-lane reductions are registered one edge early, to keep them out of
  // the pick's cycle: lanes due and ready per slot, and whether the broadcast
  // being registered completes a lane and leaves its slot with lanes due
  // a lane taken in the cycle of a broadcast is never in that broadcast's
  // mask, so ln_* only adds to the lanes still due
  logic [31:0] hit_after_one;
  logic [31:0] hit_after_two;
  logic        hit_completes;
  logic        hit_leaves_due;

  assign hit_after_one = after_one[stage_slot];
  assign hit_after_two = after_two[stage_slot];

  always_ff @(posedge clk) begin
    if (core_rst) begin
      slot_due <= 8'd0;
      ready_any <= 8'd0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        slot_due[s] <= ~arm[s] & ((|after_one[s]) | (|after_two[s]) | taken[s]);
        ready_any[s] <= ~arm[s] & ~take[s] & has_ready[s];
      end
    end
  end

  always_ff @(posedge clk) begin
    hit_completes <= |(stage_mask & hit_after_one);
    hit_leaves_due <= (|hit_after_two) | (|(hit_after_one & ~stage_mask)) | taken[stage_slot];
  end

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      has_ready[s] = ready_any[s] | (seen_slot[s] & hit_completes);
      still_due[s] = seen_slot[s] ? hit_leaves_due : slot_due[s];
      eligible[s] = slot_busy[s] & ~slot_closing[s] & (has_ready[s] | (slot_ended[s] & ~still_due[s]));
    end
  end

  // scheduler
  // a group starts on the oldest eligible slot when none is in progress or
  // in the cycle of its last beat
  logic [7:0]  pick;
  logic        group_busy;
  logic        group_start;
  logic [2:0]  pick_slot;
  logic [31:0] pick_mask;
  logic [1:0]  pick_count;
  logic [1:0]  group_count;
  logic        group_final;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      pick[s] = eligible[s];
      for (int j = 0; j < 8; j++) begin
        if (j < s && eligible[j] && older[j][s]) begin
          pick[s] = 1'b0;
        end
        if (j > s && eligible[j] && !older[s][j]) begin
          pick[s] = 1'b0;
        end
      end
    end
  end

  assign group_busy = ws_valid & (ws_comp != group_count);
  assign group_start = ~group_busy & (|eligible);
  assign take = group_start ? pick : 8'd0;

  always_comb begin
    pick_slot = 3'd0;
    pick_mask = 32'd0;
    pick_count = 2'd0;
    pick_final = 1'b0;
    for (int s = 0; s < 8; s++) begin
      if (pick[s]) begin
        pick_slot = pick_slot | 3'(s);
        pick_mask = pick_mask | ready_now[s];
        pick_final = pick_final | (slot_ended[s] & ~still_due[s]);
        // an empty last group is a single beat
        if (has_ready[s]) begin
          pick_count = pick_count | slot_count[s];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      ws_valid <= 1'b0;
      ws_slot <= 3'd0;
      ws_comp <= 2'd0;
      ws_mask <= 32'd0;
      group_count <= 2'd0;
      group_final <= 1'b0;
    end else if (group_busy) begin
      ws_comp <= ws_comp + 2'd1;
    end else if (group_start) begin
      ws_valid <= 1'b1;
      ws_slot <= pick_slot;
      ws_comp <= 2'd0;
      ws_mask <= pick_mask;
      group_count <= pick_count;
      group_final <= pick_final;
    end else begin
      ws_valid <= 1'b0;
    end
  end

  // writeback control pipeline
  logic       beat_valid [2];
  logic       beat_last [2];
  logic [1:0] beat_comp [2];
  logic [2:0] beat_slot [2];

  always_ff @(posedge clk) begin
    if (core_rst) begin
      beat_valid[0] <= 1'b0;
      beat_valid[1] <= 1'b0;
      beat_last[0] <= 1'b0;
      beat_last[1] <= 1'b0;
    end else begin
      beat_valid[0] <= ws_valid;
      beat_valid[1] <= beat_valid[0];
      beat_last[0] <= ws_valid & group_final & (ws_comp == group_count);
      beat_last[1] <= beat_last[0];
    end
  end

  always_ff @(posedge clk) begin
    beat_comp[0] <= ws_comp;
    beat_comp[1] <= beat_comp[0];
    beat_slot[0] <= ws_slot;
    beat_slot[1] <= beat_slot[0];
  end

  // the slot is freed at the edge that puts its last beat on the pins, so a
  // new header is accepted only after that beat and the destination can be
  // read from the slot at the pins
  assign finish_valid = beat_last[1];
  assign finish_slot = beat_slot[1];

  // writeback pins
  // north and south have their own registers, and the keep attribute stops
  // synthesis from merging them
  (* keep *)
  always_ff @(posedge clk) begin
    if (core_rst) begin
      wb_n_valid <= 1'b0;
      wb_n_last <= 1'b0;
      wb_n_comp <= 2'd0;
      wb_n_dest <= 16'd0;
    end else begin
      wb_n_valid <= beat_valid[1];
      wb_n_last <= beat_last[1];
      if (beat_valid[1]) begin
        wb_n_comp <= beat_comp[1];
        wb_n_dest <= slot_dest[beat_slot[1]];
      end
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (core_rst) begin
      wb_s_valid <= 1'b0;
      wb_s_last <= 1'b0;
      wb_s_comp <= 2'd0;
      wb_s_dest <= 16'd0;
    end else begin
      wb_s_valid <= beat_valid[1];
      wb_s_last <= beat_last[1];
      if (beat_valid[1]) begin
        wb_s_comp <= beat_comp[1];
        wb_s_dest <= slot_dest[beat_slot[1]];
      end
    end
  end

endmodule
