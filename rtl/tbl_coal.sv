module tbl_coal #(
  parameter int LANES_PER_CYCLE = 2
) (
  input  logic                          clk,
  input  logic                          core_rst,
  input  logic                          scan_en,

  input  logic                          ad_valid,
  input  logic [4:0]                    ad_first,
  input  logic                          ad_last,
  input  logic [2:0]                    ad_slot,
  input  logic [3:0]                    ad_last_byte,
  input  logic [LANES_PER_CYCLE-1:0]    ad_active,
  input  logic [45*LANES_PER_CYCLE-1:0] ad_address,
  output logic                          ad_ready,

  input  logic                          al_ready,
  input  logic [5:0]                    al_entry,
  input  logic [1:0]                    al_wrap,
  output logic                          al_valid,

  output logic                          cl_valid,
  output logic [5:0]                    cl_entry,
  output logic [2:0]                    cl_slot,
  output logic [31:0]                   cl_mask,

  output logic                          ln_valid,
  output logic [2:0]                    ln_slot,
  output logic [31:0]                   ln_mask,
  output logic [31:0]                   ln_straddle,

  output logic                          we_valid,
  output logic [2:0]                    we_slot,

  output logic                          rq_valid,
  output logic [5:0]                    rq_entry,

  output logic                          l1_req_valid,
  output logic [47:0]                   l1_req_data,
  input  logic                          l1_req_ready,
  output logic                          ev_request,

  output logic [2:0]                    ds_slot,
  output logic [19:0]                   ds_offset,
  output logic [3:0]                    ds_straddle,
  output logic [23:0]                   ds_entry,
  output logic [31:0]                   ds_lanes
);

  localparam int LANES = LANES_PER_CYCLE;
  localparam int POSITION_BITS = (LANES > 2) ? 2 : 1;

  // straddle and compare with the previous active lane of the wave
  // a straddled lane's high sector is compared as its low sector plus a flag,
  // and sector_follows tests a == b + 1 bit by bit (the carry that each bit
  // needs must be the one the bit below produces), so no carry chain is built
  function automatic logic sector_follows(logic [39:0] sector, logic [39:0] previous);
    logic follows;
    follows = sector[0] != previous[0];
    for (int b = 1; b < 40; b++) begin
      follows = follows && ((sector[b] == previous[b]) == (sector[b-1] || !previous[b-1]));
    end
    return follows;
  endfunction

  logic              previous_valid;
  logic [39:0]       previous_sector;
  logic              previous_upper;
  logic              chain_valid;
  logic [39:0]       chain_sector;
  logic              chain_upper;
  logic              chain_same;
  logic [39:0]       in_sector [LANES];
  logic [4:0]        in_offset [LANES];
  logic [LANES-1:0]  in_straddle;
  logic [LANES-1:0]  in_new;

  always_comb begin
    chain_valid = previous_valid && (ad_first != 5'd0);
    chain_sector = previous_sector;
    chain_upper = previous_upper;
    for (int i = 0; i < LANES; i++) begin
      in_sector[i] = ad_address[45*i+5 +: 40];
      in_offset[i] = ad_address[45*i +: 5];
      in_straddle[i] = ad_active[i] && (({1'b0, in_offset[i]} + {2'b0, ad_last_byte}) >= 6'd32);
      chain_same = chain_upper ? sector_follows(in_sector[i], chain_sector) : (in_sector[i] == chain_sector);
      in_new[i] = ad_active[i] && !(chain_valid && chain_same);
      if (ad_active[i]) begin
        chain_valid = 1'b1;
        chain_sector = in_sector[i];
        chain_upper = in_straddle[i];
      end
    end
  end

  // beat register, with a spare behind it
  // ad_ready comes from the spare register alone, so that a full request
  // queue and al_ready stall the coalescer in the cycle they arrive without
  // reaching back through the address generator into command decode
  logic              accept;
  logic              spare_valid;
  logic              spare_load;
  logic              spare_gclk;
  logic [39:0]       spare_sector [LANES];
  logic [4:0]        spare_offset [LANES];
  logic [LANES-1:0]  spare_straddle;
  logic [LANES-1:0]  spare_new;
  logic [LANES-1:0]  spare_active;
  logic [2:0]        spare_slot;
  logic [4:0]        spare_first;
  logic              spare_last;

  logic              beat_valid;
  logic              beat_free;
  logic              beat_load;
  logic              beat_gclk;
  logic [39:0]       beat_sector [LANES];
  logic [4:0]        beat_offset [LANES];
  logic [LANES-1:0]  beat_straddle;
  logic [LANES-1:0]  beat_new;
  logic [LANES-1:0]  beat_active;
  logic [2:0]        beat_slot;
  logic [4:0]        beat_first;
  logic              beat_last;

  assign ad_ready = !spare_valid;
  assign accept = ad_valid && !spare_valid;
  assign beat_load = beat_free && (spare_valid || accept);
  assign spare_load = accept && !beat_free;

  tbl_icg u_icg_spare (
    .clk     (clk),
    .en      (spare_load),
    .scan_en (scan_en),
    .gclk    (spare_gclk)
  );

  always_ff @(posedge spare_gclk) begin
    for (int i = 0; i < LANES; i++) begin
      spare_sector[i] <= in_sector[i];
      spare_offset[i] <= in_offset[i];
    end
    spare_straddle <= in_straddle;
    spare_new <= in_new;
    spare_active <= ad_active;
    spare_slot <= ad_slot;
    spare_first <= ad_first;
    spare_last <= ad_last;
  end

  tbl_icg u_icg_beat (
    .clk     (clk),
    .en      (beat_load),
    .scan_en (scan_en),
    .gclk    (beat_gclk)
  );

  always_ff @(posedge beat_gclk) begin
    for (int i = 0; i < LANES; i++) begin
      beat_sector[i] <= spare_valid ? spare_sector[i] : in_sector[i];
      beat_offset[i] <= spare_valid ? spare_offset[i] : in_offset[i];
    end
    beat_straddle <= spare_valid ? spare_straddle : in_straddle;
    beat_new <= spare_valid ? spare_new : in_new;
    beat_active <= spare_valid ? spare_active : ad_active;
    beat_slot <= spare_valid ? spare_slot : ad_slot;
    beat_first <= spare_valid ? spare_first : ad_first;
    beat_last <= spare_valid ? spare_last : ad_last;
  end

  // last active lane so far, updated in beat order
  logic previous_gclk;

  tbl_icg u_icg_previous (
    .clk     (clk),
    .en      (accept),
    .scan_en (scan_en),
    .gclk    (previous_gclk)
  );

  always_ff @(posedge previous_gclk) begin
    previous_sector <= chain_sector;
    previous_upper <= chain_upper;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      previous_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (accept) begin
        previous_valid <= chain_valid;
      end
      spare_valid <= beat_free ? 1'b0 : (spare_valid || accept);
    end
  end

  // allocations of this cycle, at most one
  logic [POSITION_BITS-1:0] position;
  logic                     upper_pending;
  logic [1:0]               events_before [LANES+1];
  logic [LANES-1:0]         pending;
  logic [LANES-1:0]         need_low;
  logic [LANES-1:0]         need_high;
  logic [LANES-1:0]         taken;
  logic [LANES-1:0]         alloc_here;
  logic [LANES-1:0]         alloc_upper;
  logic [LANES-1:0]         low_new;

  always_comb begin
    events_before[0] = 2'd0;
    for (int i = 0; i < LANES; i++) begin
      logic [2:0] events;
      pending[i] = beat_valid && (i >= int'(position));
      need_low[i] = pending[i] && beat_new[i] && !(upper_pending && (int'(position) == i));
      need_high[i] = pending[i] && beat_straddle[i];
      events = {1'b0, events_before[i]} + {2'd0, need_low[i]} + {2'd0, need_high[i]};
      taken[i] = pending[i] && (events <= 3'd1);
      alloc_here[i] = pending[i] && (events_before[i] == 2'd0) && (need_low[i] || need_high[i]);
      alloc_upper[i] = alloc_here[i] && !need_low[i];
      low_new[i] = (events_before[i] != 2'd0) || (alloc_here[i] && need_low[i]);
      events_before[i+1] = (events > 3'd2) ? 2'd2 : events[1:0];
    end
  end

  logic                     allocate;
  logic                     beat_done;
  logic [POSITION_BITS-1:0] position_next;
  logic                     upper_next;
  logic [39:0]              alloc_base;

  assign allocate = |alloc_here;
  assign beat_done = taken[LANES-1];
  assign upper_next = |(alloc_here & ~taken);

  always_comb begin
    position_next = '0;
    alloc_base = '0;
    for (int i = LANES - 1; i >= 0; i--) begin
      if (pending[i] && !taken[i]) begin
        position_next = POSITION_BITS'(i);
      end
      if (alloc_here[i]) begin
        alloc_base = beat_sector[i];
      end
    end
  end

  // lane masks
  logic [5:0]  lane_number [LANES];
  logic [31:0] lane_bit [LANES];
  logic [31:0] taken_mask;
  logic [31:0] straddle_mask;
  logic [31:0] close_add;
  logic [31:0] fresh_mask;

  always_comb begin
    taken_mask = '0;
    straddle_mask = '0;
    close_add = '0;
    fresh_mask = '0;
    for (int i = 0; i < LANES; i++) begin
      lane_number[i] = {1'b0, beat_first} + 6'(i);
      lane_bit[i] = 32'd1 << lane_number[i];
      if (taken[i] && beat_active[i]) begin
        taken_mask = taken_mask | lane_bit[i];
      end
      if (taken[i] && beat_straddle[i]) begin
        straddle_mask = straddle_mask | lane_bit[i];
      end
      if (beat_active[i] && (taken[i] || alloc_here[i]) && !low_new[i]) begin
        close_add = close_add | lane_bit[i];
      end
      if (beat_active[i] && (taken[i] || alloc_here[i]) && (low_new[i] || alloc_upper[i])) begin
        fresh_mask = fresh_mask | lane_bit[i];
      end
    end
  end

  // open entry and stall
  logic        open_valid;
  logic        open_final;
  logic [5:0]  open_entry;
  logic [1:0]  open_wrap;
  logic [39:0] open_sector;
  logic        open_upper;
  logic [2:0]  open_slot;
  logic [31:0] open_mask;
  logic        closing;
  logic        queue_valid;
  logic        stall;
  logic        progress;

  assign closing = open_valid && (allocate || open_final || (beat_done && beat_last));
  assign stall = (closing && queue_valid) || (allocate && !al_ready);
  assign progress = !stall;
  assign beat_free = !beat_valid || (beat_done && progress);

  // a wave's last entry is final once its last lane is taken, so it closes on
  // its own while the next wave's first allocation waits for a tracker entry
  logic close_alone;

  assign close_alone = open_valid && open_final && !queue_valid && allocate && !al_ready;

  assign al_valid = allocate && progress;
  assign cl_valid = (closing && progress) || close_alone;
  assign cl_entry = open_entry;
  assign cl_slot = open_slot;
  assign cl_mask = close_alone ? open_mask : (open_mask | close_add);

  assign ln_valid = progress && (taken_mask != 32'd0);
  assign ln_slot = beat_slot;
  assign ln_mask = taken_mask;
  assign ln_straddle = straddle_mask;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      beat_valid <= 1'b0;
      position <= '0;
      upper_pending <= 1'b0;
      open_valid <= 1'b0;
      open_final <= 1'b0;
    end else begin
      if (beat_free) begin
        beat_valid <= spare_valid || accept;
      end

      if (progress && beat_valid) begin
        position <= beat_done ? '0 : position_next;
        upper_pending <= !beat_done && upper_next;
      end

      if (al_valid) begin
        open_valid <= 1'b1;
        open_final <= beat_done && beat_last;
      end else if (cl_valid) begin
        open_valid <= 1'b0;
        open_final <= 1'b0;
      end
    end
  end

  logic open_gclk;

  tbl_icg u_icg_open (
    .clk     (clk),
    .en      (al_valid),
    .scan_en (scan_en),
    .gclk    (open_gclk)
  );

  always_ff @(posedge open_gclk) begin
    open_entry <= al_entry;
    open_wrap <= al_wrap;
    open_sector <= alloc_base;
    open_upper <= |alloc_upper;
    open_slot <= beat_slot;
  end

  logic mask_gclk;

  tbl_icg u_icg_mask (
    .clk     (clk),
    .en      (progress && (allocate || (close_add != 32'd0))),
    .scan_en (scan_en),
    .gclk    (mask_gclk)
  );

  always_ff @(posedge mask_gclk) begin
    open_mask <= allocate ? fresh_mask : (open_mask | close_add);
  end

  // l1 request queue, a head on the pins and one entry behind it
  // the coalescer stalls only when the second entry is full, so l1_req_ready
  // reaches the queue's own registers and nothing upstream
  logic [47:0] request_new;
  logic [47:0] queue_data;
  logic        head_load;
  logic        queue_gclk;
  logic        head_gclk;

  assign request_new = {open_wrap, open_entry, open_sector + {39'd0, open_upper}};
  assign head_load = (!l1_req_valid || l1_req_ready) && (queue_valid || cl_valid);

  tbl_icg u_icg_queue (
    .clk     (clk),
    .en      (cl_valid),
    .scan_en (scan_en),
    .gclk    (queue_gclk)
  );

  always_ff @(posedge queue_gclk) begin
    queue_data <= request_new;
  end

  tbl_icg u_icg_head (
    .clk     (clk),
    .en      (head_load),
    .scan_en (scan_en),
    .gclk    (head_gclk)
  );

  always_ff @(posedge head_gclk) begin
    l1_req_data <= queue_valid ? queue_data : request_new;
    rq_entry <= queue_valid ? queue_data[45:40] : open_entry;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      l1_req_valid <= 1'b0;
      queue_valid <= 1'b0;
      rq_valid <= 1'b0;
      ev_request <= 1'b0;
      we_valid <= 1'b0;
    end else begin
      l1_req_valid <= (l1_req_valid && !l1_req_ready) || queue_valid || cl_valid;
      queue_valid <= (queue_valid || (cl_valid && l1_req_valid)) && !l1_req_ready;
      rq_valid <= head_load;
      ev_request <= l1_req_valid && l1_req_ready;
      we_valid <= (progress && ((closing && open_final) || (!allocate && beat_done && beat_last))) || close_alone;
    end
  end

  always_ff @(posedge clk) begin
    we_slot <= open_final ? open_slot : beat_slot;
  end

  // lane descriptors
  logic [LANES-1:0] emit;
  logic [LANES-1:0] emit_now;
  logic [5:0]       entry_of [LANES];
  logic [31:0]      lanes_next;
  logic [19:0]      offset_next;
  logic [3:0]       straddle_next;
  logic [23:0]      entry_next;
  logic             descriptor_load;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      emit[i] = progress && taken[i] && beat_active[i];
      entry_of[i] = low_new[i] ? al_entry : open_entry;
    end
  end

  if (LANES == 3) begin : g_hold
    // a group of three can reach into the next partition; those lanes wait
    // one cycle so that every descriptor beat addresses a single partition
    logic [3:0]       held_valid;
    logic [2:0]       held_partition;
    logic [4:0]       held_offset [4];
    logic             held_straddle [4];
    logic [5:0]       held_entry [4];
    logic [3:0]       current_partition;
    logic [LANES-1:0] emit_later;
    logic [3:0]       later_valid;
    logic [2:0]       later_partition;

    assign current_partition = 4'(({1'b0, beat_first} + {4'd0, position}) >> 2);

    always_comb begin
      later_valid = '0;
      later_partition = current_partition[2:0] + 3'd1;
      for (int i = 0; i < LANES; i++) begin
        emit_now[i] = emit[i] && (lane_number[i][5:2] == current_partition);
        emit_later[i] = emit[i] && !emit_now[i];
        for (int f = 0; f < 4; f++) begin
          if (emit_later[i] && lane_number[i][1:0] == 2'(f)) begin
            later_valid[f] = 1'b1;
          end
        end
      end
    end

    assign descriptor_load = (progress && (taken_mask != 32'd0)) || (held_valid != 4'd0);

    always_ff @(posedge clk) begin
      if (core_rst) begin
        held_valid <= '0;
      end else begin
        held_valid <= later_valid;
      end
    end

    logic held_gclk;

    tbl_icg u_icg_held (
      .clk     (clk),
      .en      (later_valid != 4'd0),
      .scan_en (scan_en),
      .gclk    (held_gclk)
    );

    always_ff @(posedge held_gclk) begin
      held_partition <= later_partition;
      for (int i = 0; i < LANES; i++) begin
        for (int f = 0; f < 4; f++) begin
          if (emit_later[i] && lane_number[i][1:0] == 2'(f)) begin
            held_offset[f] <= beat_offset[i];
            held_straddle[f] <= beat_straddle[i];
            held_entry[f] <= entry_of[i];
          end
        end
      end
    end

    always_comb begin
      lanes_next = '0;
      offset_next = '0;
      straddle_next = '0;
      entry_next = '0;
      for (int i = 0; i < LANES; i++) begin
        if (emit_now[i]) begin
          lanes_next = lanes_next | lane_bit[i];
          for (int f = 0; f < 4; f++) begin
            if (lane_number[i][1:0] == 2'(f)) begin
              offset_next[5*f +: 5] = beat_offset[i];
              straddle_next[f] = beat_straddle[i];
              entry_next[6*f +: 6] = entry_of[i];
            end
          end
        end
      end
      for (int f = 0; f < 4; f++) begin
        if (held_valid[f]) begin
          lanes_next[{held_partition, f[1:0]}] = 1'b1;
          offset_next[5*f +: 5] = held_offset[f];
          straddle_next[f] = held_straddle[f];
          entry_next[6*f +: 6] = held_entry[f];
        end
      end
    end
  end else begin : g_direct
    assign descriptor_load = progress && (taken_mask != 32'd0);

    always_comb begin
      lanes_next = '0;
      offset_next = '0;
      straddle_next = '0;
      entry_next = '0;
      for (int i = 0; i < LANES; i++) begin
        emit_now[i] = emit[i];
        if (emit_now[i]) begin
          lanes_next = lanes_next | lane_bit[i];
          for (int f = 0; f < 4; f++) begin
            if (lane_number[i][1:0] == 2'(f)) begin
              offset_next[5*f +: 5] = beat_offset[i];
              straddle_next[f] = beat_straddle[i];
              entry_next[6*f +: 6] = entry_of[i];
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      ds_lanes <= '0;
    end else begin
      ds_lanes <= lanes_next;
    end
  end

  logic descriptor_gclk;

  tbl_icg u_icg_descriptor (
    .clk     (clk),
    .en      (descriptor_load),
    .scan_en (scan_en),
    .gclk    (descriptor_gclk)
  );

  always_ff @(posedge descriptor_gclk) begin
    ds_slot <= beat_slot;
    ds_offset <= offset_next;
    ds_straddle <= straddle_next;
    ds_entry <= entry_next;
  end

endmodule
