module tbl_part (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]   scan_out,
  input  logic         wv_valid,
  input  logic [2:0]   wv_slot,
  input  logic [6:0]   wv_fmt,
  input  logic [3:0]   ds_valid,
  input  logic [2:0]   ds_slot,
  input  logic [19:0]  ds_offset,
  input  logic [3:0]   ds_straddle,
  input  logic [23:0]  ds_entry,
  input  logic         bc_valid,
  input  logic [5:0]   bc_entry,
  input  logic [2:0]   bc_slot,
  input  logic [255:0] bc_data,
  input  logic [3:0]   bc_mask,
  input  logic         ws_valid,
  input  logic [2:0]   ws_slot,
  input  logic [1:0]   ws_comp,
  input  logic [3:0]   ws_mask,
  output logic [127:0] wb_data,
  output logic [3:0]   wb_mask
);

  // scan chains are stitched after synthesis
  assign scan_out = 4'd0;

  // registered reset
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // input registers
  logic         wv_valid_q;
  logic [2:0]   wv_slot_q;
  logic [6:0]   wv_fmt_q;
  logic [3:0]   ds_valid_q;
  logic [2:0]   ds_slot_q;
  logic [19:0]  ds_offset_q;
  logic [3:0]   ds_straddle_q;
  logic [23:0]  ds_entry_q;
  logic         bc_valid_q;
  logic [5:0]   bc_entry_q;
  logic [2:0]   bc_slot_q;
  logic [255:0] bc_data_q;
  logic [3:0]   bc_mask_q;
  logic         ws_valid_q;
  logic [2:0]   ws_slot_q;
  logic [3:0]   ws_mask_q;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      wv_valid_q <= 1'b0;
      ds_valid_q <= 4'd0;
      bc_valid_q <= 1'b0;
      ws_valid_q <= 1'b0;
    end else begin
      wv_valid_q <= wv_valid;
      ds_valid_q <= ds_valid;
      bc_valid_q <= bc_valid;
      ws_valid_q <= ws_valid;
    end
  end

  always_ff @(posedge clk) begin
    wv_slot_q <= wv_slot;
    wv_fmt_q <= wv_fmt;
    ds_slot_q <= ds_slot;
    ds_offset_q <= ds_offset;
    ds_straddle_q <= ds_straddle;
    ds_entry_q <= ds_entry;
    bc_entry_q <= bc_entry;
    bc_slot_q <= bc_slot;
    bc_data_q <= bc_data;
    bc_mask_q <= bc_mask;
    ws_slot_q <= ws_slot;
    ws_mask_q <= ws_mask;
  end

  // one-hot writeback slot and component for each lane, decoded ahead of the
  // input register so that every lane's element select starts from its own
  // register, and the keep attribute stops synthesis from merging the copies
  logic [3:0][7:0] ws_pick_q;
  logic [3:0][1:0] ws_lane_comp_q;

  for (genvar i = 0; i < 4; i++) begin : g_ws_copy
    (* keep *)
    always_ff @(posedge clk) begin
      ws_pick_q[i] <= 8'd1 << ws_slot;
      ws_lane_comp_q[i] <= ws_comp;
    end
  end

  // slot formats, decoded ahead of the slot select because the select arrives late
  logic [7:0][4:0] slot_width;
  logic [7:0][4:0] slot_type;
  logic [7:0][3:0] slot_present;

  for (genvar s = 0; s < 8; s++) begin : g_fmt
    logic       fmt_clk;
    logic [6:0] fmt_q;
    logic [3:0] layout;
    logic [2:0] number_type;

    tbl_icg u_gate (
      .clk     (clk),
      .en      (wv_valid_q && wv_slot_q == 3'(s)),
      .scan_en (scan_en),
      .gclk    (fmt_clk)
    );

    always_ff @(posedge fmt_clk) begin
      fmt_q <= wv_fmt_q;
    end

    assign layout = fmt_q[3:0];
    assign number_type = fmt_q[6:4];

    // 8-bit, 16-bit and 32-bit components, RGB10A2, RG11B10
    assign slot_width[s][0] = layout <= 4'd2;
    assign slot_width[s][1] = layout >= 4'd3 && layout <= 4'd5;
    assign slot_width[s][2] = layout >= 4'd6 && layout <= 4'd9;
    assign slot_width[s][3] = layout == 4'd10;
    assign slot_width[s][4] = layout == 4'd11;

    // unorm, snorm, uint, sint, float
    for (genvar t = 0; t < 5; t++) begin : g_type
      assign slot_type[s][t] = number_type == 3'(t);
    end

    always_comb begin
      case (layout)
        4'd0, 4'd3, 4'd6: slot_present[s] = 4'b0001;
        4'd1, 4'd4, 4'd7: slot_present[s] = 4'b0011;
        4'd8, 4'd11:      slot_present[s] = 4'b0111;
        default:          slot_present[s] = 4'b1111;
      endcase
    end
  end

  logic [4:0] ws_width;
  logic [4:0] ws_type;
  logic [3:0] ws_present;

  assign ws_width = slot_width[ws_slot_q];
  assign ws_type = slot_type[ws_slot_q];
  assign ws_present = slot_present[ws_slot_q];

  // lanes
  logic [3:0] bc_lane;
  logic [3:0] ws_lane;

  assign bc_lane = {4{bc_valid_q}} & bc_mask_q;
  assign ws_lane = {4{ws_valid_q}} & ws_mask_q;

  tbl_lane u_lane0 (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .ds_valid    (ds_valid_q[0]),
    .ds_slot     (ds_slot_q),
    .ds_offset   (ds_offset_q[4:0]),
    .ds_straddle (ds_straddle_q[0]),
    .ds_entry    (ds_entry_q[5:0]),
    .bc_valid    (bc_lane[0]),
    .bc_slot     (bc_slot_q),
    .bc_entry    (bc_entry_q),
    .bc_data     (bc_data_q),
    .ws_valid    (ws_lane[0]),
    .ws_pick     (ws_pick_q[0]),
    .ws_comp     (ws_lane_comp_q[0]),
    .ws_width    (ws_width),
    .ws_type     (ws_type),
    .ws_present  (ws_present),
    .wb_valid    (wb_mask[0]),
    .wb_data     (wb_data[31:0])
  );

  tbl_lane u_lane1 (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .ds_valid    (ds_valid_q[1]),
    .ds_slot     (ds_slot_q),
    .ds_offset   (ds_offset_q[9:5]),
    .ds_straddle (ds_straddle_q[1]),
    .ds_entry    (ds_entry_q[11:6]),
    .bc_valid    (bc_lane[1]),
    .bc_slot     (bc_slot_q),
    .bc_entry    (bc_entry_q),
    .bc_data     (bc_data_q),
    .ws_valid    (ws_lane[1]),
    .ws_pick     (ws_pick_q[1]),
    .ws_comp     (ws_lane_comp_q[1]),
    .ws_width    (ws_width),
    .ws_type     (ws_type),
    .ws_present  (ws_present),
    .wb_valid    (wb_mask[1]),
    .wb_data     (wb_data[63:32])
  );

  tbl_lane u_lane2 (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .ds_valid    (ds_valid_q[2]),
    .ds_slot     (ds_slot_q),
    .ds_offset   (ds_offset_q[14:10]),
    .ds_straddle (ds_straddle_q[2]),
    .ds_entry    (ds_entry_q[17:12]),
    .bc_valid    (bc_lane[2]),
    .bc_slot     (bc_slot_q),
    .bc_entry    (bc_entry_q),
    .bc_data     (bc_data_q),
    .ws_valid    (ws_lane[2]),
    .ws_pick     (ws_pick_q[2]),
    .ws_comp     (ws_lane_comp_q[2]),
    .ws_width    (ws_width),
    .ws_type     (ws_type),
    .ws_present  (ws_present),
    .wb_valid    (wb_mask[2]),
    .wb_data     (wb_data[95:64])
  );

  tbl_lane u_lane3 (
    .clk         (clk),
    .reset_n     (reset_n),
    .scan_en     (scan_en),
    .ds_valid    (ds_valid_q[3]),
    .ds_slot     (ds_slot_q),
    .ds_offset   (ds_offset_q[19:15]),
    .ds_straddle (ds_straddle_q[3]),
    .ds_entry    (ds_entry_q[23:18]),
    .bc_valid    (bc_lane[3]),
    .bc_slot     (bc_slot_q),
    .bc_entry    (bc_entry_q),
    .bc_data     (bc_data_q),
    .ws_valid    (ws_lane[3]),
    .ws_pick     (ws_pick_q[3]),
    .ws_comp     (ws_lane_comp_q[3]),
    .ws_width    (ws_width),
    .ws_type     (ws_type),
    .ws_present  (ws_present),
    .wb_valid    (wb_mask[3]),
    .wb_data     (wb_data[127:96])
  );

endmodule
