module tbl_lane (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic         ds_valid,
  input  logic [2:0]   ds_slot,
  input  logic [4:0]   ds_offset,
  input  logic         ds_straddle,
  input  logic [5:0]   ds_entry,
  input  logic         bc_valid,
  input  logic [2:0]   bc_slot,
  input  logic [5:0]   bc_entry,
  input  logic [255:0] bc_data,
  input  logic         ws_valid,
  input  logic [7:0]   ws_pick,
  input  logic [1:0]   ws_comp,
  input  logic [4:0]   ws_width,
  input  logic [4:0]   ws_type,
  input  logic [3:0]   ws_present,
  output logic         wb_valid,
  output logic [31:0]  wb_data
);

  // descriptors
  logic [7:0][4:0] desc_offset;
  logic [7:0]      desc_straddle;
  logic [7:0][5:0] desc_entry;

  for (genvar s = 0; s < 8; s++) begin : g_desc
    logic       desc_clk;
    logic [4:0] offset_q;
    logic       straddle_q;
    logic [5:0] entry_q;

    tbl_icg u_gate (
      .clk     (clk),
      .en      (ds_valid && ds_slot == 3'(s)),
      .scan_en (scan_en),
      .gclk    (desc_clk)
    );

    always_ff @(posedge desc_clk) begin
      offset_q <= ds_offset;
      straddle_q <= ds_straddle;
      entry_q <= ds_entry;
    end

    assign desc_offset[s] = offset_q;
    assign desc_straddle[s] = straddle_q;
    assign desc_entry[s] = entry_q;
  end

  // descriptor lookup, the entry compare runs per slot ahead of the slot select
  logic [4:0] offset;
  logic       straddle;
  logic [5:0] entry;
  logic [7:0] entry_match;
  logic [7:0] half_parked;
  logic       parked;
  logic       low_half;
  logic       first_half;
  logic       second_half;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      entry_match[s] = bc_entry == desc_entry[s];
    end
  end

  assign offset = desc_offset[bc_slot];
  assign straddle = desc_straddle[bc_slot];
  assign entry = desc_entry[bc_slot];
  assign parked = half_parked[bc_slot];
  assign low_half = entry_match[bc_slot];
  assign first_half = bc_valid & straddle & !parked;
  assign second_half = bc_valid & straddle & parked;

  // half-arrived flags, a descriptor write wins over a broadcast to the same slot
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      half_parked <= 8'd0;
    end else begin
      for (int s = 0; s < 8; s++) begin
        if (ds_valid && ds_slot == 3'(s)) begin
          half_parked[s] <= 1'b0;
        end else if (bc_valid && bc_slot == 3'(s) && desc_straddle[s]) begin
          half_parked[s] <= !half_parked[s];
        end
      end
    end
  end

  // rotate right by the offset, bytes 0 to 15 only
  logic [31:0][7:0] sector;
  logic [30:0][7:0] rotate16;
  logic [22:0][7:0] rotate8;
  logic [18:0][7:0] rotate4;
  logic [16:0][7:0] rotate2;
  logic [15:0][7:0] rotate1;

  assign sector = bc_data;

  always_comb begin
    for (int j = 0; j < 31; j++) begin
      rotate16[j] = offset[4] ? sector[(j + 16) % 32] : sector[j];
    end
    for (int j = 0; j < 23; j++) begin
      rotate8[j] = offset[3] ? rotate16[j + 8] : rotate16[j];
    end
    for (int j = 0; j < 19; j++) begin
      rotate4[j] = offset[2] ? rotate8[j + 4] : rotate8[j];
    end
    for (int j = 0; j < 17; j++) begin
      rotate2[j] = offset[1] ? rotate4[j + 2] : rotate4[j];
    end
    for (int j = 0; j < 16; j++) begin
      rotate1[j] = offset[0] ? rotate2[j + 1] : rotate2[j];
    end
  end

  // byte mask, the low half holds the bytes that did not wrap
  logic [15:0][7:0] aligned;
  logic [15:0]      wrapped;
  logic [15:0]      keep;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      wrapped[j] = {1'b0, offset} + 6'(j) >= 6'd32;
      keep[j] = !straddle | (low_half ^ wrapped[j]);
      aligned[j] = keep[j] ? rotate1[j] : 8'd0;
    end
  end

  // aligned data register
  logic         aligned_clk;
  logic [127:0] aligned_q;
  logic [2:0]   aligned_slot_q;
  logic [5:0]   aligned_entry_q;

  tbl_icg u_aligned_gate (
    .clk     (clk),
    .en      (bc_valid),
    .scan_en (scan_en),
    .gclk    (aligned_clk)
  );

  always_ff @(posedge aligned_clk) begin
    aligned_q <= aligned;
    aligned_slot_q <= bc_slot;
    aligned_entry_q <= entry;
  end

  // park control
  logic bypass;
  logic write_buffer_q;
  logic write_park_q;
  logic merge_park_q;
  logic merge_hold_q;

  assign bypass = write_park_q && aligned_slot_q == bc_slot;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_buffer_q <= 1'b0;
      write_park_q <= 1'b0;
      merge_park_q <= 1'b0;
      merge_hold_q <= 1'b0;
    end else begin
      write_buffer_q <= bc_valid & !first_half;
      write_park_q <= first_half;
      merge_park_q <= second_half & !bypass;
      merge_hold_q <= second_half & bypass;
    end
  end

  // park buffer, read on every straddled broadcast to keep the parked flag off the read enable
  logic         park_read;
  logic [127:0] park_data;

  assign park_read = bc_valid & straddle;

  tbl_park_ram u_park_lo (
    .clk   (clk),
    .ren   (park_read),
    .raddr (entry),
    .rdata (park_data[63:0]),
    .wen   (write_park_q),
    .waddr (aligned_entry_q),
    .wdata (aligned_q[63:0])
  );

  tbl_park_ram u_park_hi (
    .clk   (clk),
    .ren   (park_read),
    .raddr (entry),
    .rdata (park_data[127:64]),
    .wen   (write_park_q),
    .waddr (aligned_entry_q),
    .wdata (aligned_q[127:64])
  );

  // a second half right after its first half is read at the edge that writes the entry
  // take the first half from this copy of the write data instead of the macro output
  logic         hold_clk;
  logic [127:0] hold_q;

  tbl_icg u_hold_gate (
    .clk     (clk),
    .en      (write_park_q),
    .scan_en (scan_en),
    .gclk    (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_q <= aligned_q;
  end

  // merge
  logic [127:0] merged;

  assign merged = aligned_q | ({128{merge_park_q}} & park_data) | ({128{merge_hold_q}} & hold_q);

  // element buffers
  logic [7:0][127:0] element;

  for (genvar s = 0; s < 8; s++) begin : g_element
    logic         element_clk;
    logic [127:0] element_q;

    tbl_icg u_gate (
      .clk     (clk),
      .en      (write_buffer_q && aligned_slot_q == 3'(s)),
      .scan_en (scan_en),
      .gclk    (element_clk)
    );

    always_ff @(posedge element_clk) begin
      element_q <= merged;
    end

    assign element[s] = element_q;
  end

  // unpack
  tbl_unpack u_unpack (
    .clk        (clk),
    .reset_n    (reset_n),
    .scan_en    (scan_en),
    .in_valid   (ws_valid),
    .in_pick    (ws_pick),
    .in_comp    (ws_comp),
    .in_width   (ws_width),
    .in_type    (ws_type),
    .in_present (ws_present),
    .element    (element),
    .out_valid  (wb_valid),
    .out_data   (wb_data)
  );

endmodule
