module tbl_apb (
  input  logic        clk,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        scan_en,
  input  logic        core_rst,

  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  // a format write ignores bits 31:7
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic [3:0]  fmt_index,
  output logic [6:0]  fmt_entry,
  output logic        fmt_rst,

  input  logic        ev_wave,
  input  logic        ev_bad_format,
  input  logic        ev_request,
  input  logic        ev_return,
  input  logic        ev_drop
);

  // apb side reset
  logic presetn_pclk;
  logic apb_rst;

  tbl_sync u_sync_presetn_pclk (
    .clk (pclk),
    .d   (presetn),
    .q   (presetn_pclk)
  );

  assign apb_rst = !presetn_pclk;

  // core side reset
  logic presetn_clk;

  tbl_sync u_sync_presetn_clk (
    .clk (clk),
    .d   (presetn),
    .q   (presetn_clk)
  );

  assign fmt_rst = !presetn_clk;

  // handshake synchronizers
  logic request;
  logic request_clk;
  logic acknowledge;
  logic acknowledge_pclk;

  tbl_sync u_sync_request (
    .clk (clk),
    .d   (request),
    .q   (request_clk)
  );

  tbl_sync u_sync_acknowledge (
    .clk (pclk),
    .d   (acknowledge),
    .q   (acknowledge_pclk)
  );

  // a transfer is launched from any of its access cycles, so one that starts
  // while the synchronized reset is still releasing is not lost; nothing is
  // launched in reset, where the bus may be undefined
  logic launch;
  logic finish;

  assign launch = !apb_rst && apb_psel && apb_penable && !apb_pready && !request && !acknowledge_pclk;
  assign finish = request && acknowledge_pclk;

  // request holding registers
  // they are never reset, so a request that the core side has seen stays whole
  logic        hold_gclk;
  logic [9:0]  hold_word;
  logic        hold_misaligned;
  logic        hold_write;
  logic [6:0]  hold_wdata;

  tbl_icg u_icg_hold (
    .clk     (pclk),
    .en      (launch),
    .scan_en (scan_en),
    .gclk    (hold_gclk)
  );

  always_ff @(posedge hold_gclk) begin
    hold_word <= apb_paddr[11:2];
    hold_misaligned <= |apb_paddr[1:0];
    hold_write <= apb_pwrite;
    hold_wdata <= apb_pwdata[6:0];
  end

  // response data from the core side, stable while acknowledge is up
  logic [31:0] read_data;
  logic        read_error;

  always_ff @(posedge pclk) begin
    if (apb_rst) begin
      request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      if (launch) begin
        request <= 1'b1;
      end else if (finish) begin
        request <= 1'b0;
      end

      apb_pready <= finish;
      apb_pslverr <= finish && read_error;
      apb_prdata <= finish ? read_data : '0;
    end
  end

  // register decode
  logic        perform;
  logic        is_format;
  logic        is_counter;
  logic        access_error;
  logic [31:0] access_data;

  logic [6:0]  format_table [16];
  logic [31:0] count_waves;
  logic [31:0] count_requests;
  logic [31:0] count_returns;
  logic [31:0] count_dropped;
  logic [31:0] count_bad_format;

  assign perform = request_clk && !acknowledge;
  assign is_format = !hold_misaligned && (hold_word[9:4] == 6'd0);
  assign is_counter = !hold_misaligned && (hold_word >= 10'h010) && (hold_word <= 10'h014);

  // the core reset turns every access into an error here, in the cycle that would perform it
  assign access_error = core_rst || !(is_format || (is_counter && !hold_write));

  always_comb begin
    access_data = '0;
    if (!access_error && !hold_write) begin
      if (is_format) begin
        access_data[6:0] = format_table[hold_word[3:0]];
      end else begin
        case (hold_word[2:0])
          3'd0:    access_data = count_waves;
          3'd1:    access_data = count_requests;
          3'd2:    access_data = count_returns;
          3'd3:    access_data = count_dropped;
          default: access_data = count_bad_format;
        endcase
      end
    end
  end

  // core side of the handshake, cleared only by the apb reset
  always_ff @(posedge clk) begin
    if (fmt_rst) begin
      acknowledge <= 1'b0;
    end else if (perform) begin
      acknowledge <= 1'b1;
    end else if (!request_clk) begin
      acknowledge <= 1'b0;
    end
  end

  logic response_gclk;

  tbl_icg u_icg_response (
    .clk     (clk),
    .en      (perform),
    .scan_en (scan_en),
    .gclk    (response_gclk)
  );

  always_ff @(posedge response_gclk) begin
    read_data <= access_data;
    read_error <= access_error;
  end

  // format table
  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (fmt_rst) begin
        format_table[i] <= '0;
      end else if (perform && !access_error && hold_write && is_format && (hold_word[3:0] == i[3:0])) begin
        format_table[i] <= hold_wdata;
      end
    end
  end

  assign fmt_entry = format_table[fmt_index];

  // event counters
  // every event is registered here first, because the tracker's events
  // come the length of the spine
  logic event_wave;
  logic event_bad_format;
  logic event_request;
  logic event_return;
  logic event_drop;

  always_ff @(posedge clk) begin
    if (core_rst || fmt_rst) begin
      event_wave <= 1'b0;
      event_bad_format <= 1'b0;
      event_request <= 1'b0;
      event_return <= 1'b0;
      event_drop <= 1'b0;
    end else begin
      event_wave <= ev_wave;
      event_bad_format <= ev_bad_format;
      event_request <= ev_request;
      event_return <= ev_return;
      event_drop <= ev_drop;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst || fmt_rst) begin
      count_waves <= '0;
      count_requests <= '0;
      count_returns <= '0;
      count_dropped <= '0;
      count_bad_format <= '0;
    end else begin
      if (event_wave) begin
        count_waves <= count_waves + 32'd1;
      end
      if (event_request) begin
        count_requests <= count_requests + 32'd1;
      end
      if (event_return) begin
        count_returns <= count_returns + 32'd1;
      end
      if (event_drop) begin
        count_dropped <= count_dropped + 32'd1;
      end
      if (event_bad_format) begin
        count_bad_format <= count_bad_format + 32'd1;
      end
    end
  end

endmodule
