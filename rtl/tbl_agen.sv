module tbl_agen #(
  parameter int LANES_PER_CYCLE = 2
) (
  input  logic                         clk,
  input  logic                         core_rst,
  input  logic                         scan_en,

  input  logic                         hd_valid,
  input  logic [44:0]                  hd_base,
  input  logic [11:0]                  hd_offset,
  input  logic [15:0]                  hd_stride,
  input  logic [31:0]                  hd_exec,
  input  logic [2:0]                   hd_slot,
  input  logic [3:0]                   hd_last_byte,
  output logic                         hd_pop,

  input  logic                         ix_valid,
  input  logic [127:0]                 ix_data,
  output logic                         ix_pop,

  output logic                         ad_valid,
  output logic [4:0]                   ad_first,
  output logic                         ad_last,
  output logic [2:0]                   ad_slot,
  output logic [3:0]                   ad_last_byte,
  output logic [LANES_PER_CYCLE-1:0]   ad_active,
  output logic [45*LANES_PER_CYCLE-1:0] ad_address,
  input  logic                         ad_ready
);

  localparam int LANES = LANES_PER_CYCLE;

  // the whole pipeline holds while the coalescer is full
  logic advance;

  assign advance = !ad_valid || ad_ready;

  // lane group of this cycle
  logic [4:0] lane_next;
  logic [5:0] lane_after;
  logic       group_last;
  logic       issue;
  logic [31:0] group_index [LANES];
  logic [LANES-1:0] group_active;

  assign lane_after = {1'b0, lane_next} + LANES[5:0];
  assign group_last = lane_after >= 6'd32;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      group_active[i] = ({1'b0, lane_next} + i[5:0] < 6'd32) && hd_exec[lane_next + i[4:0]];
    end
  end

  if (LANES == 3) begin : g_window
    // groups of three cross index beats, so the beat in use is kept here and
    // the next one is read from the command queue
    logic         current_valid;
    logic [127:0] current_beat;
    logic [2:0]   group_size;
    logic [2:0]   group_end;
    logic         group_spans;
    logic         group_drains;
    logic         refill;

    assign group_size = group_last ? 3'(6'd32 - {1'b0, lane_next}) : 3'd3;
    assign group_end = {1'b0, lane_next[1:0]} + group_size;
    assign group_spans = group_end > 3'd4;
    assign group_drains = group_end >= 3'd4;

    assign issue = advance && hd_valid && current_valid && (!group_spans || ix_valid);
    assign refill = ix_valid && (!current_valid || (issue && group_drains));
    assign ix_pop = refill;

    always_comb begin
      for (int i = 0; i < LANES; i++) begin
        logic [2:0] position;
        position = {1'b0, lane_next[1:0]} + i[2:0];
        if (position < 3'd4) begin
          group_index[i] = current_beat[32*position[1:0] +: 32];
        end else begin
          group_index[i] = ix_data[32*position[1:0] +: 32];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (core_rst) begin
        current_valid <= 1'b0;
      end else if (refill) begin
        current_valid <= 1'b1;
      end else if (issue && group_drains) begin
        current_valid <= 1'b0;
      end
    end

    logic window_gclk;

    tbl_icg u_icg_window (
      .clk     (clk),
      .en      (refill),
      .scan_en (scan_en),
      .gclk    (window_gclk)
    );

    always_ff @(posedge window_gclk) begin
      current_beat <= ix_data;
    end
  end else begin : g_direct
    logic [1:0] group_end;

    assign group_end = lane_next[1:0] + 2'(LANES);
    assign issue = advance && hd_valid && ix_valid;
    assign ix_pop = issue && (group_end == 2'd0);

    always_comb begin
      for (int i = 0; i < LANES; i++) begin
        logic [1:0] position;
        position = lane_next[1:0] + i[1:0];
        group_index[i] = ix_data[32*position +: 32];
      end
    end
  end

  assign hd_pop = issue && group_last;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      lane_next <= 5'd0;
    end else if (issue) begin
      lane_next <= group_last ? 5'd0 : lane_after[4:0];
    end
  end

  // stage 1: selected indices
  logic              select_valid;
  logic              select_gclk;
  logic [31:0]       select_index [LANES];
  logic [LANES-1:0]  select_active;
  logic [15:0]       select_stride;
  logic [44:0]       select_base;
  logic [11:0]       select_offset;
  logic [2:0]        select_slot;
  logic [3:0]        select_last_byte;
  logic [4:0]        select_first;
  logic              select_last;

  tbl_icg u_icg_select (
    .clk     (clk),
    .en      (issue),
    .scan_en (scan_en),
    .gclk    (select_gclk)
  );

  always_ff @(posedge select_gclk) begin
    for (int i = 0; i < LANES; i++) begin
      select_index[i] <= group_index[i];
    end
    select_active <= group_active;
    select_stride <= hd_stride;
    select_base <= hd_base;
    select_offset <= hd_offset;
    select_slot <= hd_slot;
    select_last_byte <= hd_last_byte;
    select_first <= lane_next;
    select_last <= group_last;
  end

  // stages 2 and 3: the sixteen partial products, the base and the offset
  // reduced to two rows by carry-save layers, all modulo 2^45
  // the first three layers reduce 18 rows to 6 and the last three 6 to 2
  function automatic int rows_after(int layers);
    int rows;
    rows = 18;
    for (int k = 0; k < layers; k++) begin
      rows = 2 * (rows / 3) + rows % 3;
    end
    return rows;
  endfunction

  localparam int LAYERS = 6;
  localparam int SPLIT = 3;
  localparam int MIDDLE_ROWS = rows_after(SPLIT);

  logic              middle_valid;
  logic              middle_gclk;
  logic [44:0]       middle_row [LANES][MIDDLE_ROWS];
  logic [LANES-1:0]  middle_active;
  logic [2:0]        middle_slot;
  logic [3:0]        middle_last_byte;
  logic [4:0]        middle_first;
  logic              middle_last;

  logic [44:0] tree_middle [LANES][MIDDLE_ROWS];
  logic [44:0] tree_sum [LANES];
  logic [44:0] tree_carry [LANES];

  for (genvar i = 0; i < LANES; i++) begin : g_tree
    logic [44:0] row [LAYERS+1][18] /* verilator split_var */;

    for (genvar j = 0; j < 16; j++) begin : g_product
      assign row[0][j] = select_stride[j] ? (45'(select_index[i]) << j) : 45'd0;
    end
    assign row[0][16] = select_base;
    assign row[0][17] = {33'd0, select_offset};

    // the register between the halves
    for (genvar r = 0; r < MIDDLE_ROWS; r++) begin : g_middle
      assign tree_middle[i][r] = row[SPLIT][r];
    end

    for (genvar layer = 0; layer < LAYERS; layer++) begin : g_layer
      localparam int ROWS = rows_after(layer);
      for (genvar g = 0; g < ROWS / 3; g++) begin : g_compress
        logic [44:0] a;
        logic [44:0] b;
        logic [44:0] c;
        if (layer == SPLIT) begin : g_from_middle
          assign a = middle_row[i][3*g];
          assign b = middle_row[i][3*g+1];
          assign c = middle_row[i][3*g+2];
        end else begin : g_from_row
          assign a = row[layer][3*g];
          assign b = row[layer][3*g+1];
          assign c = row[layer][3*g+2];
        end
        assign row[layer+1][2*g] = a ^ b ^ c;
        assign row[layer+1][2*g+1] = {(a[43:0] & b[43:0]) | (a[43:0] & c[43:0]) | (b[43:0] & c[43:0]), 1'b0};
      end
      for (genvar k = 0; k < ROWS % 3; k++) begin : g_pass
        if (layer == SPLIT) begin : g_from_middle
          assign row[layer+1][2*(ROWS/3)+k] = middle_row[i][3*(ROWS/3)+k];
        end else begin : g_from_row
          assign row[layer+1][2*(ROWS/3)+k] = row[layer][3*(ROWS/3)+k];
        end
      end
    end

    assign tree_sum[i] = row[LAYERS][0];
    assign tree_carry[i] = row[LAYERS][1];
  end

  tbl_icg u_icg_middle (
    .clk     (clk),
    .en      (advance && select_valid),
    .scan_en (scan_en),
    .gclk    (middle_gclk)
  );

  always_ff @(posedge middle_gclk) begin
    for (int i = 0; i < LANES; i++) begin
      for (int r = 0; r < MIDDLE_ROWS; r++) begin
        middle_row[i][r] <= tree_middle[i][r];
      end
    end
    middle_active <= select_active;
    middle_slot <= select_slot;
    middle_last_byte <= select_last_byte;
    middle_first <= select_first;
    middle_last <= select_last;
  end

  logic              reduce_valid;
  logic              reduce_gclk;
  logic [44:0]       reduce_sum [LANES];
  logic [44:0]       reduce_carry [LANES];
  logic [LANES-1:0]  reduce_active;
  logic [2:0]        reduce_slot;
  logic [3:0]        reduce_last_byte;
  logic [4:0]        reduce_first;
  logic              reduce_last;

  tbl_icg u_icg_reduce (
    .clk     (clk),
    .en      (advance && middle_valid),
    .scan_en (scan_en),
    .gclk    (reduce_gclk)
  );

  always_ff @(posedge reduce_gclk) begin
    for (int i = 0; i < LANES; i++) begin
      reduce_sum[i] <= tree_sum[i];
      reduce_carry[i] <= tree_carry[i];
    end
    reduce_active <= middle_active;
    reduce_slot <= middle_slot;
    reduce_last_byte <= middle_last_byte;
    reduce_first <= middle_first;
    reduce_last <= middle_last;
  end

  // stage 4: carry-propagate add
  logic        address_gclk;
  logic [44:0] address [LANES];

  tbl_icg u_icg_address (
    .clk     (clk),
    .en      (advance && reduce_valid),
    .scan_en (scan_en),
    .gclk    (address_gclk)
  );

  always_ff @(posedge address_gclk) begin
    for (int i = 0; i < LANES; i++) begin
      address[i] <= reduce_sum[i] + reduce_carry[i];
    end
    ad_active <= reduce_active;
    ad_slot <= reduce_slot;
    ad_last_byte <= reduce_last_byte;
    ad_first <= reduce_first;
    ad_last <= reduce_last;
  end

  for (genvar i = 0; i < LANES; i++) begin : g_address
    assign ad_address[45*i +: 45] = address[i];
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      select_valid <= 1'b0;
      middle_valid <= 1'b0;
      reduce_valid <= 1'b0;
      ad_valid <= 1'b0;
    end else if (advance) begin
      select_valid <= issue;
      middle_valid <= select_valid;
      reduce_valid <= middle_valid;
      ad_valid <= reduce_valid;
    end
  end

endmodule
