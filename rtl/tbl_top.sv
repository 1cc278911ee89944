module tbl_top #(
  parameter int LANES_PER_CYCLE = 2
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cmd_valid,
  input  logic [127:0] cmd_data,
  output logic         cmd_ready,

  output logic         l1_req_valid,
  output logic [47:0]  l1_req_data,
  input  logic         l1_req_ready,

  input  logic         ret_valid,
  input  logic [7:0]   ret_tag,
  input  logic [255:0] ret_data,
  output logic         ret_credit,

  output logic         wb_n_valid,
  output logic         wb_s_valid,
  output logic         wb_n_last,
  output logic         wb_s_last,
  output logic [1:0]   wb_n_comp,
  output logic [1:0]   wb_s_comp,
  output logic [15:0]  wb_n_dest,
  output logic [15:0]  wb_s_dest,
  output logic [15:0]  wb_n_mask,
  output logic [15:0]  wb_s_mask,
  output logic [511:0] wb_n_data,
  output logic [511:0] wb_s_data,

  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  // the top's own chains 32 to 35 are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [35:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [35:0]  scan_out
);

  // core reset
  logic rst_sync_q;
  logic core_rst;

  tbl_sync u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_sync_q)
  );

  assign core_rst = ~rst_sync_q;

  // partition resets
  // one register per partition so that each can sit at its partition, and
  // the keep attribute stops synthesis from merging them
  logic [7:0] part_rst_n;

  for (genvar p = 0; p < 8; p++) begin : g_part_rst
    (* keep *)
    always_ff @(posedge clk) begin
      part_rst_n[p] <= ~core_rst;
    end
  end

  // format table and counters
  logic       fmt_rst;
  logic [3:0] fmt_index;
  logic [6:0] fmt_entry;
  logic       ev_wave;
  logic       ev_bad_format;
  logic       ev_request;
  logic       ev_return;
  logic       ev_drop;

  tbl_apb u_apb (
    .clk           (clk),
    .pclk          (pclk),
    .presetn       (presetn),
    .scan_en       (scan_en),
    .core_rst      (core_rst),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .fmt_index     (fmt_index),
    .fmt_entry     (fmt_entry),
    .fmt_rst       (fmt_rst),
    .ev_wave       (ev_wave),
    .ev_bad_format (ev_bad_format),
    .ev_request    (ev_request),
    .ev_return     (ev_return),
    .ev_drop       (ev_drop)
  );

  // command decode
  logic [7:0]   slot_free;
  logic         sa_valid;
  logic [2:0]   sa_slot;
  logic [1:0]   sa_count;
  logic [15:0]  sa_dest;
  logic         wv_valid;
  logic [2:0]   wv_slot;
  logic [6:0]   wv_fmt;
  logic         hd_valid;
  logic [44:0]  hd_base;
  logic [15:0]  hd_stride;
  logic [11:0]  hd_offset;
  logic [31:0]  hd_exec;
  logic [2:0]   hd_slot;
  logic [3:0]   hd_last_byte;
  logic         hd_pop;
  logic         ix_valid;
  logic [127:0] ix_data;
  logic         ix_pop;

  tbl_cmd u_cmd (
    .clk           (clk),
    .core_rst      (core_rst),
    .fmt_rst       (fmt_rst),
    .scan_en       (scan_en),
    .cmd_valid     (cmd_valid),
    .cmd_data      (cmd_data),
    .cmd_ready     (cmd_ready),
    .fmt_index     (fmt_index),
    .fmt_entry     (fmt_entry),
    .slot_free     (slot_free),
    .sa_valid      (sa_valid),
    .sa_slot       (sa_slot),
    .sa_count      (sa_count),
    .sa_dest       (sa_dest),
    .wv_valid      (wv_valid),
    .wv_slot       (wv_slot),
    .wv_fmt        (wv_fmt),
    .ev_wave       (ev_wave),
    .ev_bad_format (ev_bad_format),
    .hd_valid      (hd_valid),
    .hd_base       (hd_base),
    .hd_stride     (hd_stride),
    .hd_offset     (hd_offset),
    .hd_exec       (hd_exec),
    .hd_slot       (hd_slot),
    .hd_last_byte  (hd_last_byte),
    .hd_pop        (hd_pop),
    .ix_valid      (ix_valid),
    .ix_data       (ix_data),
    .ix_pop        (ix_pop)
  );

  // address generation
  logic                          ad_valid;
  logic [4:0]                    ad_first;
  logic                          ad_last;
  logic [2:0]                    ad_slot;
  logic [3:0]                    ad_last_byte;
  logic [LANES_PER_CYCLE-1:0]    ad_active;
  logic [45*LANES_PER_CYCLE-1:0] ad_address;
  logic                          ad_ready;

  tbl_agen #(
    .LANES_PER_CYCLE (LANES_PER_CYCLE)
  ) u_agen (
    .clk          (clk),
    .core_rst     (core_rst),
    .scan_en      (scan_en),
    .hd_valid     (hd_valid),
    .hd_base      (hd_base),
    .hd_stride    (hd_stride),
    .hd_offset    (hd_offset),
    .hd_exec      (hd_exec),
    .hd_slot      (hd_slot),
    .hd_last_byte (hd_last_byte),
    .hd_pop       (hd_pop),
    .ix_valid     (ix_valid),
    .ix_data      (ix_data),
    .ix_pop       (ix_pop),
    .ad_valid     (ad_valid),
    .ad_first     (ad_first),
    .ad_last      (ad_last),
    .ad_slot      (ad_slot),
    .ad_last_byte (ad_last_byte),
    .ad_active    (ad_active),
    .ad_address   (ad_address),
    .ad_ready     (ad_ready)
  );

  // straddle detection and coalescing
  logic        al_ready;
  logic [5:0]  al_entry;
  logic [1:0]  al_wrap;
  logic        al_valid;
  logic        cl_valid;
  logic [5:0]  cl_entry;
  logic [2:0]  cl_slot;
  logic [31:0] cl_mask;
  logic        rq_valid;
  logic [5:0]  rq_entry;
  logic        ln_valid;
  logic [2:0]  ln_slot;
  logic [31:0] ln_mask;
  logic [31:0] ln_straddle;
  logic        we_valid;
  logic [2:0]  we_slot;
  logic [2:0]  ds_slot;
  logic [19:0] ds_offset;
  logic [3:0]  ds_straddle;
  logic [23:0] ds_entry;
  logic [31:0] ds_lanes;

  tbl_coal #(
    .LANES_PER_CYCLE (LANES_PER_CYCLE)
  ) u_coal (
    .clk          (clk),
    .core_rst     (core_rst),
    .scan_en      (scan_en),
    .ad_valid     (ad_valid),
    .ad_first     (ad_first),
    .ad_last      (ad_last),
    .ad_slot      (ad_slot),
    .ad_last_byte (ad_last_byte),
    .ad_active    (ad_active),
    .ad_address   (ad_address),
    .ad_ready     (ad_ready),
    .al_ready     (al_ready),
    .al_entry     (al_entry),
    .al_wrap      (al_wrap),
    .al_valid     (al_valid),
    .cl_valid     (cl_valid),
    .cl_entry     (cl_entry),
    .cl_slot      (cl_slot),
    .cl_mask      (cl_mask),
    .ln_valid     (ln_valid),
    .ln_slot      (ln_slot),
    .ln_mask      (ln_mask),
    .ln_straddle  (ln_straddle),
    .we_valid     (we_valid),
    .we_slot      (we_slot),
    .rq_valid     (rq_valid),
    .rq_entry     (rq_entry),
    .l1_req_valid (l1_req_valid),
    .l1_req_data  (l1_req_data),
    .l1_req_ready (l1_req_ready),
    .ev_request   (ev_request),
    .ds_slot      (ds_slot),
    .ds_offset    (ds_offset),
    .ds_straddle  (ds_straddle),
    .ds_entry     (ds_entry),
    .ds_lanes     (ds_lanes)
  );

  // split-pair tracker and writeback scheduler
  logic         bc_valid;
  logic [5:0]   bc_entry;
  logic [2:0]   bc_slot;
  logic [31:0]  bc_mask;
  logic [255:0] bc_data;
  logic         ws_valid;
  logic [2:0]   ws_slot;
  logic [1:0]   ws_comp;
  logic [31:0]  ws_mask;

  tbl_trk u_trk (
    .clk         (clk),
    .core_rst    (core_rst),
    .scan_en     (scan_en),
    .ret_valid   (ret_valid),
    .ret_tag     (ret_tag),
    .ret_data    (ret_data),
    .ret_credit  (ret_credit),
    .al_ready    (al_ready),
    .al_entry    (al_entry),
    .al_wrap     (al_wrap),
    .al_valid    (al_valid),
    .cl_valid    (cl_valid),
    .cl_entry    (cl_entry),
    .cl_slot     (cl_slot),
    .cl_mask     (cl_mask),
    .rq_valid    (rq_valid),
    .rq_entry    (rq_entry),
    .ln_valid    (ln_valid),
    .ln_slot     (ln_slot),
    .ln_mask     (ln_mask),
    .ln_straddle (ln_straddle),
    .we_valid    (we_valid),
    .we_slot     (we_slot),
    .slot_free   (slot_free),
    .sa_valid    (sa_valid),
    .sa_slot     (sa_slot),
    .sa_count    (sa_count),
    .sa_dest     (sa_dest),
    .bc_valid    (bc_valid),
    .bc_entry    (bc_entry),
    .bc_slot     (bc_slot),
    .bc_mask     (bc_mask),
    .bc_data     (bc_data),
    .ws_valid    (ws_valid),
    .ws_slot     (ws_slot),
    .ws_comp     (ws_comp),
    .ws_mask     (ws_mask),
    .wb_n_valid  (wb_n_valid),
    .wb_n_last   (wb_n_last),
    .wb_n_comp   (wb_n_comp),
    .wb_n_dest   (wb_n_dest),
    .wb_s_valid  (wb_s_valid),
    .wb_s_last   (wb_s_last),
    .wb_s_comp   (wb_s_comp),
    .wb_s_dest   (wb_s_dest),
    .ev_return   (ev_return),
    .ev_drop     (ev_drop)
  );

  // partitions
  // u_part0 to u_part3 drive the north writeback, u_part4 to u_part7 the south

  tbl_part u_part0 (
    .clk         (clk),
    .rst_n       (part_rst_n[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0]),
    .wv_valid    (wv_valid),
    .wv_slot     (wv_slot),
    .wv_fmt      (wv_fmt),
    .ds_valid    (ds_lanes[3:0]),
    .ds_slot     (ds_slot),
    .ds_offset   (ds_offset),
    .ds_straddle (ds_straddle),
    .ds_entry    (ds_entry),
    .bc_valid    (bc_valid),
    .bc_entry    (bc_entry),
    .bc_slot     (bc_slot),
    .bc_data     (bc_data),
    .bc_mask     (bc_mask[3:0]),
    .ws_valid    (ws_valid),
    .ws_slot     (ws_slot),
    .ws_comp     (ws_comp),
    .ws_mask     (ws_mask[3:0]),
    .wb_data     (wb_n_data[127:0]),
    .wb_mask     (wb_n_mask[3:0])
  );

  tbl_part u_part1 (
    .clk         (clk),
    .rst_n       (part_rst_n[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4]),
    .wv_valid    (wv_valid),
    .wv_slot     (wv_slot),
    .wv_fmt      (wv_fmt),
    .ds_valid    (ds_lanes[7:4]),
    .ds_slot     (ds_slot),
    .ds_offset   (ds_offset),
    .ds_straddle (ds_straddle),
    .ds_entry    (ds_entry),
    .bc_valid    (bc_valid),
    .bc_entry    (bc_entry),
    .bc_slot     (bc_slot),
    .bc_data     (bc_data),
    .bc_mask     (bc_mask[7:4]),
    .ws_valid    (ws_valid),
    .ws_slot     (ws_slot),
    .ws_comp     (ws_comp),
    .ws_mask     (ws_mask[7:4]),
    .wb_data     (wb_n_data[255:128]),
    .wb_mask     (wb_n_mask[7:4])
  );

  tbl_part u_part2 (
    .clk         (clk),
    .rst_n       (part_rst_n[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8]),
    .wv_valid    (wv_valid),
    .wv_slot     (wv_slot),
    .wv_fmt      (wv_fmt),
    .ds_valid    (ds_lanes[11:8]),
    .ds_slot     (ds_slot),
    .ds_offset   (ds_offset),
    .ds_straddle (ds_straddle),
    .ds_entry    (ds_entry),
    .bc_valid    (bc_valid),
    .bc_entry    (bc_entry),
    .bc_slot     (bc_slot),
    .bc_data     (bc_data),
    .bc_mask     (bc_mask[11:8]),
    .ws_valid    (ws_valid),
    .ws_slot     (ws_slot),
    .ws_comp     (ws_comp),
    .ws_mask     (ws_mask[11:8]),
    .wb_data     (wb_n_data[383:256]),
    .wb_mask     (wb_n_mask[11:8])
  );

  tbl_part u_part3 (
    .clk         (clk),
    .rst_n       (part_rst_n[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12]),
    .wv_valid    (wv_valid),
    .wv_slot     (wv_slot),
    .wv_fmt      (wv_fmt),
    .ds_valid    (ds_lanes[15:12]),
    .ds_slot     (ds_slot),
    .ds_offset   (ds_offset),
    .ds_straddle (ds_straddle),
    .ds_entry    (ds_entry),
    .bc_valid    (bc_valid),
    .bc_entry    (bc_entry),
    .bc_slot     (bc_slot),
    .bc_data     (bc_data),
    .bc_mask     (bc_mask[15:12]),
    .ws_valid    (ws_valid),
    .ws_slot     (ws_slot),
    .ws_comp     (ws_comp),
    .ws_mask     (ws_mask[15:12]),
    .wb_data     (wb_n_data[511:384]),
    .wb_mask     (wb_n_mask[15:12])
  );

  tbl_part u_part4 (
    .clk         (clk),
    .rst_n       (part_rst_n[4]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[19:16]),
    .scan_out    (scan_out[19:16]),
    .wv_valid    (wv_valid),
    .wv_slot     (wv_slot),
    .wv_fmt      (wv_fmt),
    .ds_valid    (ds_lanes[19:16]),
    .ds_slot     (ds_slot),
    .ds_offset   (ds_offset),
    .ds_straddle (ds_straddle),
    .ds_entry    (ds_entry),
    .bc_valid    (bc_valid),
    .bc_entry    (bc_entry),
    .bc_slot     (bc_slot),
    .bc_data     (bc_data),
    .bc_mask     (bc_mask[19:16]),
    .ws_valid    (ws_valid),
    .ws_slot     (ws_slot),
    .ws_comp     (ws_comp),
    .ws_mask     (ws_mask[19:16]),
    .wb_data     (wb_s_data[127:0]),
    .wb_mask     (wb_s_mask[3:0])
  );

  tbl_part u_part5 (
    .clk         (clk),
    .rst_n       (part_rst_n[5]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[23:20]),
    .scan_out    (scan_out[23:20]),
    .wv_valid    (wv_valid),
    .wv_slot     (wv_slot),
    .wv_fmt      (wv_fmt),
    .ds_valid    (ds_lanes[23:20]),
    .ds_slot     (ds_slot),
    .ds_offset   (ds_offset),
    .ds_straddle (ds_straddle),
    .ds_entry    (ds_entry),
    .bc_valid    (bc_valid),
    .bc_entry    (bc_entry),
    .bc_slot     (bc_slot),
    .bc_data     (bc_data),
    .bc_mask     (bc_mask[23:20]),
    .ws_valid    (ws_valid),
    .ws_slot     (ws_slot),
    .ws_comp     (ws_comp),
    .ws_mask     (ws_mask[23:20]),
    .wb_data     (wb_s_data[255:128]),
    .wb_mask     (wb_s_mask[7:4])
  );

  tbl_part u_part6 (
    .clk         (clk),
    .rst_n       (part_rst_n[6]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[27:24]),
    .scan_out    (scan_out[27:24]),
    .wv_valid    (wv_valid),
    .wv_slot     (wv_slot),
    .wv_fmt      (wv_fmt),
    .ds_valid    (ds_lanes[27:24]),
    .ds_slot     (ds_slot),
    .ds_offset   (ds_offset),
    .ds_straddle (ds_straddle),
    .ds_entry    (ds_entry),
    .bc_valid    (bc_valid),
    .bc_entry    (bc_entry),
    .bc_slot     (bc_slot),
    .bc_data     (bc_data),
    .bc_mask     (bc_mask[27:24]),
    .ws_valid    (ws_valid),
    .ws_slot     (ws_slot),
    .ws_comp     (ws_comp),
    .ws_mask     (ws_mask[27:24]),
    .wb_data     (wb_s_data[383:256]),
    .wb_mask     (wb_s_mask[11:8])
  );

  tbl_part u_part7 (
    .clk         (clk),
    .rst_n       (part_rst_n[7]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[31:28]),
    .scan_out    (scan_out[31:28]),
    .wv_valid    (wv_valid),
    .wv_slot     (wv_slot),
    .wv_fmt      (wv_fmt),
    .ds_valid    (ds_lanes[31:28]),
    .ds_slot     (ds_slot),
    .ds_offset   (ds_offset),
    .ds_straddle (ds_straddle),
    .ds_entry    (ds_entry),
    .bc_valid    (bc_valid),
    .bc_entry    (bc_entry),
    .bc_slot     (bc_slot),
    .bc_data     (bc_data),
    .bc_mask     (bc_mask[31:28]),
    .ws_valid    (ws_valid),
    .ws_slot     (ws_slot),
    .ws_comp     (ws_comp),
    .ws_mask     (ws_mask[31:28]),
    .wb_data     (wb_s_data[511:384]),
    .wb_mask     (wb_s_mask[15:12])
  );

  assign scan_out[35:32] = 4'd0;

endmodule
