module tbl_cmd (
  input  logic         clk,
  input  logic         core_rst,
  input  logic         fmt_rst,
  input  logic         scan_en,

  input  logic         cmd_valid,
  input  logic [127:0] cmd_data,
  output logic         cmd_ready,

  output logic [3:0]   fmt_index,
  input  logic [6:0]   fmt_entry,

  input  logic [7:0]   slot_free,
  output logic         sa_valid,
  output logic [2:0]   sa_slot,
  output logic [1:0]   sa_count,
  output logic [15:0]  sa_dest,

  output logic         wv_valid,
  output logic [2:0]   wv_slot,
  output logic [6:0]   wv_fmt,

  output logic         ev_wave,
  output logic         ev_bad_format,

  output logic         hd_valid,
  output logic [44:0]  hd_base,
  output logic [11:0]  hd_offset,
  output logic [15:0]  hd_stride,
  output logic [31:0]  hd_exec,
  output logic [2:0]   hd_slot,
  output logic [3:0]   hd_last_byte,
  input  logic         hd_pop,

  output logic         ix_valid,
  output logic [127:0] ix_data,
  input  logic         ix_pop
);

  // beat framing
  logic [3:0] phase;
  logic [3:0] phase_next;
  logic       accept;
  logic       accept_header;
  logic       accept_index;

  assign accept = cmd_valid && cmd_ready;
  assign accept_header = accept && (phase == 4'd0);
  assign accept_index = accept && (phase != 4'd0);

  always_comb begin
    phase_next = phase;
    if (accept) begin
      phase_next = (phase == 4'd8) ? 4'd0 : phase + 4'd1;
    end
  end

  assign fmt_index = cmd_data[108:105];

  // accepted header, with its format read in the accepting cycle
  logic        header_valid;
  logic        header_gclk;
  logic [44:0] header_base;
  logic [15:0] header_stride;
  logic [11:0] header_offset;
  logic [31:0] header_exec;
  logic [1:0]  header_count;
  logic [15:0] header_dest;
  logic [6:0]  header_format;

  // The header's gate opens whenever the unit is ready for a header, with or
  // without cmd_valid: cmd_valid is an input with 520 ps of its period used
  // outside, and the gate's enable was among the top's worst input paths
  // (-24.4 ps after its tree, r17). The ready of a header beat implies that
  // the held header has been decoded (header_valid is low in that cycle), so
  // an extra load writes a header that nothing reads.
  tbl_icg u_icg_header (
    .clk     (clk),
    .en      (cmd_ready && (phase == 4'd0)),
    .scan_en (scan_en),
    .gclk    (header_gclk)
  );

  always_ff @(posedge header_gclk) begin
    header_base <= cmd_data[44:0];
    header_stride <= cmd_data[60:45];
    header_offset <= cmd_data[72:61];
    header_exec <= cmd_data[104:73];
    header_count <= cmd_data[110:109];
    header_dest <= cmd_data[126:111];
    header_format <= fmt_entry;
  end

  // format check and element size
  logic [3:0] layout;
  logic [2:0] number_type;
  logic       format_ok;
  logic [3:0] last_byte;

  assign layout = header_format[3:0];
  assign number_type = header_format[6:4];

  always_comb begin
    case (layout)
      4'd0:    last_byte = 4'd0;
      4'd1:    last_byte = 4'd1;
      4'd3:    last_byte = 4'd1;
      4'd5:    last_byte = 4'd7;
      4'd7:    last_byte = 4'd7;
      4'd8:    last_byte = 4'd11;
      4'd9:    last_byte = 4'd15;
      default: last_byte = 4'd3;
    endcase
  end

  always_comb begin
    if (layout <= 4'd9) begin
      format_ok = number_type <= 3'd4;
    end else if (layout == 4'd10) begin
      format_ok = number_type <= 3'd3;
    end else if (layout == 4'd11) begin
      format_ok = number_type == 3'd4;
    end else begin
      format_ok = 1'b0;
    end
  end

  // slot allocation, lowest free slot first
  logic [1:0] queue_count;
  logic       decode;
  logic [7:0] slot_lowest;
  logic       slot_left;

  assign decode = header_valid && (queue_count != 2'd2);

  always_comb begin
    sa_slot = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (slot_free[i]) begin
        sa_slot = i[2:0];
      end
    end
  end

  assign slot_lowest = slot_free & (~slot_free + 8'd1);
  assign slot_left = |(slot_free & ~(decode ? slot_lowest : 8'd0));

  assign sa_valid = decode;
  assign sa_count = header_count;
  assign sa_dest = header_dest;

  // wave descriptor to the partitions, and the counter events
  always_ff @(posedge clk) begin
    if (core_rst) begin
      wv_valid <= 1'b0;
      ev_wave <= 1'b0;
      ev_bad_format <= 1'b0;
    end else begin
      wv_valid <= decode;
      ev_wave <= decode;
      ev_bad_format <= decode && !format_ok;
    end
  end

  always_ff @(posedge clk) begin
    wv_slot <= sa_slot;
    wv_fmt <= header_format;
  end

  // decoded headers for the address generator
  logic [31:0] decoded_exec;

  assign decoded_exec = format_ok ? header_exec : 32'd0;

  logic        queue_write;
  logic        queue_read;
  logic [44:0] queue_base [2];
  logic [11:0] queue_offset [2];
  logic [15:0] queue_stride [2];
  logic [31:0] queue_exec [2];
  logic [2:0]  queue_slot [2];
  logic [3:0]  queue_last_byte [2];

  for (genvar i = 0; i < 2; i++) begin : g_queue
    logic        entry_gclk;
    logic [44:0] entry_base;
    logic [11:0] entry_offset;
    logic [15:0] entry_stride;
    logic [31:0] entry_exec;
    logic [2:0]  entry_slot;
    logic [3:0]  entry_last_byte;

    tbl_icg u_icg_queue (
      .clk     (clk),
      .en      (decode && (queue_write == i[0])),
      .scan_en (scan_en),
      .gclk    (entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      entry_base <= header_base;
      entry_offset <= header_offset;
      entry_stride <= header_stride;
      entry_exec <= decoded_exec;
      entry_slot <= sa_slot;
      entry_last_byte <= last_byte;
    end

    assign queue_base[i] = entry_base;
    assign queue_offset[i] = entry_offset;
    assign queue_stride[i] = entry_stride;
    assign queue_exec[i] = entry_exec;
    assign queue_slot[i] = entry_slot;
    assign queue_last_byte[i] = entry_last_byte;
  end

  assign hd_valid = queue_count != 2'd0;
  assign hd_base = queue_base[queue_read];
  assign hd_offset = queue_offset[queue_read];
  assign hd_stride = queue_stride[queue_read];
  assign hd_exec = queue_exec[queue_read];
  assign hd_slot = queue_slot[queue_read];
  assign hd_last_byte = queue_last_byte[queue_read];

  // index beats, three deep
  logic [1:0]   index_write;
  logic [1:0]   index_read;
  logic [1:0]   index_count;
  logic [127:0] index_beat [3];

  for (genvar i = 0; i < 3; i++) begin : g_index
    logic         entry_gclk;
    logic [127:0] entry_beat;

    // the same for the index beats (-69.1 ps at these enables, r17): the ready
    // of an index beat implies fewer than three held beats, so the entry at
    // the write pointer holds no unread beat when an extra load writes it
    tbl_icg u_icg_index (
      .clk     (clk),
      .en      (cmd_ready && (phase != 4'd0) && (index_write == i[1:0])),
      .scan_en (scan_en),
      .gclk    (entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      entry_beat <= cmd_data;
    end

    assign index_beat[i] = entry_beat;
  end

  assign ix_valid = index_count != 2'd0;
  assign ix_data = index_beat[index_read];

  // queue pointers and framing state
  always_ff @(posedge clk) begin
    if (core_rst) begin
      phase <= 4'd0;
      header_valid <= 1'b0;
      queue_write <= 1'b0;
      queue_read <= 1'b0;
      queue_count <= 2'd0;
      index_write <= 2'd0;
      index_read <= 2'd0;
      index_count <= 2'd0;
    end else begin
      phase <= phase_next;
      header_valid <= accept_header || (header_valid && !decode);

      if (decode) begin
        queue_write <= !queue_write;
      end
      if (hd_pop) begin
        queue_read <= !queue_read;
      end
      queue_count <= queue_count + {1'b0, decode} - {1'b0, hd_pop};

      if (accept_index) begin
        index_write <= (index_write == 2'd2) ? 2'd0 : index_write + 2'd1;
      end
      if (ix_pop) begin
        index_read <= (index_read == 2'd2) ? 2'd0 : index_read + 2'd1;
      end
      index_count <= index_count + {1'b0, accept_index} - {1'b0, ix_pop};
    end
  end

  // ready for the next cycle ignores this cycle's pop, which keeps the
  // address generator off the path to cmd_ready; three index entries still
  // take one beat a cycle
  logic ready_next;

  always_comb begin
    if (phase_next == 4'd0) begin
      ready_next = !(header_valid && !decode) && slot_left;
    end else begin
      ready_next = ({1'b0, index_count} + {2'd0, accept_index}) < 3'd3;
    end
  end

  always_ff @(posedge clk) begin
    cmd_ready <= !core_rst && !fmt_rst && ready_next;
  end

endmodule
