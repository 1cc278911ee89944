`timescale 1ns/1ps

module tbl_tb;

  // bench timing inside a cycle: inputs change at DRIVE, outputs are read at SAMPLE
  localparam real DRIVE = 0.05;
  localparam real SAMPLE = 0.10;
  localparam real PCLK_PERIOD = 4.0;
  localparam int MAX_ERRORS = 60;
  localparam int NEVER = 32'h7FFF_FFFF;

  // edges from a return at the port register to component 0 of the lanes it completes at the writeback pins
  localparam int WRITEBACK_LATENCY = 6;

  // contended bound on the last component of a return in the sustained stream, reached only in some phases
  localparam int STREAM_LATENCY = 15;

  typedef struct packed {
    logic [15:0]       dest;
    logic [1:0]        count_m1;
    logic [3:0]        fmt_index;
    logic [31:0]       exec_mask;
    logic [11:0]       offset;
    logic [15:0]       stride;
    logic [44:0]       base;
    logic [31:0][31:0] index;
  } command_t;

  typedef struct packed {
    logic        have_last;
    logic [39:0] last_sector;
    int          last_g;
    int          next_g;
  } coal_state_t;

  // design ports
  logic           clk;
  logic           rst_n;
  logic           cmd_valid;
  logic [127:0]   cmd_data;
  logic           cmd_ready;
  logic           l1_req_valid;
  logic [47:0]    l1_req_data;
  logic           l1_req_ready;
  logic           ret_valid;
  logic [7:0]     ret_tag;
  logic [255:0]   ret_data;
  logic           ret_credit;
  logic           wb_n_valid;
  logic           wb_s_valid;
  logic           wb_n_last;
  logic           wb_s_last;
  logic [1:0]     wb_n_comp;
  logic [1:0]     wb_s_comp;
  logic [15:0]    wb_n_dest;
  logic [15:0]    wb_s_dest;
  logic [15:0]    wb_n_mask;
  logic [15:0]    wb_s_mask;
  logic [511:0]   wb_n_data;
  logic [511:0]   wb_s_data;
  logic           pclk;
  logic           presetn;
  logic           apb_psel;
  logic           apb_penable;
  logic           apb_pwrite;
  logic [11:0]    apb_paddr;
  logic [31:0]    apb_pwdata;
  logic [31:0]    apb_prdata;
  logic           apb_pready;
  logic           apb_pslverr;
  logic           scan_en;
  logic [35:0]    scan_in;
  logic [35:0]    scan_out;

  tbl_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .cmd_valid    (cmd_valid),
    .cmd_data     (cmd_data),
    .cmd_ready    (cmd_ready),
    .l1_req_valid (l1_req_valid),
    .l1_req_data  (l1_req_data),
    .l1_req_ready (l1_req_ready),
    .ret_valid    (ret_valid),
    .ret_tag      (ret_tag),
    .ret_data     (ret_data),
    .ret_credit   (ret_credit),
    .wb_n_valid   (wb_n_valid),
    .wb_s_valid   (wb_s_valid),
    .wb_n_last    (wb_n_last),
    .wb_s_last    (wb_s_last),
    .wb_n_comp    (wb_n_comp),
    .wb_s_comp    (wb_s_comp),
    .wb_n_dest    (wb_n_dest),
    .wb_s_dest    (wb_s_dest),
    .wb_n_mask    (wb_n_mask),
    .wb_s_mask    (wb_s_mask),
    .wb_n_data    (wb_n_data),
    .wb_s_data    (wb_s_data),
    .pclk         (pclk),
    .presetn      (presetn),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_paddr    (apb_paddr),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // run state
  string  test_name;
  int     errors = 0;
  int     edge_count = 0;
  real    edge_time = 0.0;
  real    period_ns;
  bit     finished = 0;
  bit     abort_run = 0;
  bit     trace = 0;
  int     run_edge_limit = 400000;

  // loop bounds are variables so that Verilator keeps the scoreboard loops rolled; unrolled, the
  // bench takes far longer to compile than to run
  int     lanes = 32;
  int     slots = 64;
  int     records = 1024;

  // clocks
  initial begin
    real high;
    real low;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    high = $rtoi(period_ns * 500.0) / 1000.0;
    low = period_ns - high;
    clk = 0;
    forever begin
      #(low);
      clk = 1;
      #(high);
      clk = 0;
    end
  end

  // pclk starts at an offset so that its edges slide across the clk cycle
  initial begin
    pclk = 0;
    #1.313;
    forever begin
      pclk = 1;
      #(PCLK_PERIOD / 2.0);
      pclk = 0;
      #(PCLK_PERIOD / 2.0);
    end
  end

  task automatic fail(string text);
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("ERROR edge %0d (%0.3f ns): %s", edge_count, $realtime, text);
    end
    if (errors == MAX_ERRORS) begin
      $display("too many errors, ending the run");
      abort_run = 1;
    end
  endtask

  task automatic note(string text);
    $display("[%s] %s", test_name, text);
  endtask

  // formats

  function automatic bit format_valid(logic [6:0] value);
    logic [3:0] layout;
    logic [2:0] number;
    layout = value[3:0];
    number = value[6:4];
    if (layout > 11 || number > 4) begin
      return 0;
    end
    if (layout == 10) begin
      return number != 4;
    end
    if (layout == 11) begin
      return number == 4;
    end
    return 1;
  endfunction

  function automatic int element_size(logic [3:0] layout);
    case (layout)
      0: return 1;
      1: return 2;
      2: return 4;
      3: return 2;
      4: return 4;
      5: return 8;
      6: return 4;
      7: return 8;
      8: return 12;
      9: return 16;
      10: return 4;
      11: return 4;
      default: return 0;
    endcase
  endfunction

  function automatic void component_field(logic [3:0] layout, int comp, output bit present,
                                          output int lsb, output int width);
    int count;
    count = 0;
    lsb = 0;
    width = 0;
    case (layout)
      0, 1, 2: begin
        width = 8;
        lsb = 8 * comp;
        count = (layout == 0) ? 1 : (layout == 1) ? 2 : 4;
      end
      3, 4, 5: begin
        width = 16;
        lsb = 16 * comp;
        count = (layout == 3) ? 1 : (layout == 4) ? 2 : 4;
      end
      6, 7, 8, 9: begin
        width = 32;
        lsb = 32 * comp;
        count = layout - 5;
      end
      10: begin
        width = (comp == 3) ? 2 : 10;
        lsb = 10 * comp;
        count = 4;
      end
      11: begin
        width = (comp == 2) ? 10 : 11;
        lsb = 11 * comp;
        count = 3;
      end
      default: count = 0;
    endcase
    present = comp < count;
  endfunction

  // binary32 of negative ? -num/den : num/den for 0 < num <= den, to nearest even
  function automatic logic [31:0] ratio_to_f32(logic negative, logic [31:0] num, logic [31:0] den);
    logic [127:0] wide_num;
    logic [127:0] wide_den;
    logic [127:0] quotient;
    logic [127:0] remainder;
    int k;
    if (num >= den) begin
      return {negative, 31'h3F80_0000};
    end
    wide_num = {96'b0, num};
    wide_den = {96'b0, den};
    k = 1;
    while ((wide_num << k) < wide_den) begin
      k++;
    end
    quotient = (wide_num << (23 + k)) / wide_den;
    remainder = (wide_num << (23 + k)) % wide_den;
    if ((remainder << 1) > wide_den || ((remainder << 1) == wide_den && quotient[0])) begin
      quotient = quotient + 1;
    end
    if (quotient[24]) begin
      quotient = quotient >> 1;
      k = k - 1;
    end
    return {negative, 8'(127 - k), quotient[22:0]};
  endfunction

  // a float with a 5-bit exponent of bias 15, exactly to binary32
  function automatic logic [31:0] small_float(logic sign, logic [4:0] exponent, logic [9:0] mantissa,
                                              int mantissa_bits);
    logic [22:0] fraction;
    int top;
    fraction = 23'(mantissa) << (23 - mantissa_bits);
    if (exponent == 5'd31) begin
      return {sign, 8'hFF, fraction};
    end
    if (exponent != 0) begin
      return {sign, 8'(exponent + 112), fraction};
    end
    if (mantissa == 0) begin
      return {sign, 31'b0};
    end
    top = 0;
    for (int i = 0; i < mantissa_bits; i++) begin
      if (mantissa[i]) begin
        top = i;
      end
    end
    fraction = 23'(mantissa) << (23 - top);
    return {sign, 8'(113 - mantissa_bits + top), fraction};
  endfunction

  function automatic logic [31:0] convert(logic [6:0] fmt, logic [127:0] element, int comp);
    logic [3:0] layout;
    logic [2:0] number;
    bit present;
    int lsb;
    int width;
    logic [31:0] mask;
    logic [31:0] value;
    logic [31:0] magnitude;
    logic [31:0] den;
    logic negative;
    layout = fmt[3:0];
    number = fmt[6:4];
    component_field(layout, comp, present, lsb, width);
    if (!present) begin
      if (comp < 3) begin
        return 0;
      end
      return (number == 2 || number == 3) ? 32'd1 : 32'h3F80_0000;
    end
    mask = (width == 32) ? 32'hFFFF_FFFF : ((32'd1 << width) - 1);
    value = 32'(element >> lsb) & mask;
    negative = value[width - 1];
    case (number)
      0: begin
        if (value == 0) begin
          return 0;
        end
        return ratio_to_f32(0, value, mask);
      end
      1: begin
        if (value == 0) begin
          return 0;
        end
        den = mask >> 1;
        magnitude = negative ? ((~value + 1) & mask) : value;
        if (negative && magnitude >= den) begin
          return 32'hBF80_0000;
        end
        return ratio_to_f32(negative, magnitude, den);
      end
      2: return value;
      3: return negative ? (value | ~mask) : value;
      default: begin
        case (width)
          32: return value;
          16: return small_float(value[15], value[14:10], value[9:0], 10);
          8: return small_float(value[7], value[6:2], {8'b0, value[1:0]}, 2);
          11: return small_float(0, value[10:6], {4'b0, value[5:0]}, 6);
          default: return small_float(0, value[9:5], {5'b0, value[4:0]}, 5);
        endcase
      end
    endcase
  endfunction

  // sector memory

  function automatic logic [31:0] edge_word(logic [3:0] k);
    case (k)
      0: return 32'h0000_0000;
      1: return 32'hFFFF_FFFF;
      2: return 32'h7F80_0000;
      3: return 32'h7FC0_0001;
      4: return 32'h8000_0000;
      5: return 32'h7FFF_FFFF;
      6: return 32'h7C00_FC00;
      7: return 32'h7E01_7D00;
      8: return 32'h0001_0203;
      9: return 32'h83FF_8001;
      10: return 32'h7F80_7F80;
      11: return 32'h8001_8000;
      12: return 32'h7BFF_0400;
      13: return 32'hFBFF_3C00;
      14: return 32'h7C07_C07F;
      default: return 32'h3E0F_83C0;
    endcase
  endfunction

  // words planted over the hash by runs that need exact element values
  logic [31:0] planted [logic [42:0]];

  function automatic logic [31:0] mem_word(logic [42:0] word_address);
    logic [63:0] h;
    if (planted.exists(word_address)) begin
      return planted[word_address];
    end
    h = {21'b0, word_address};
    h = h * 64'h9E37_79B9_7F4A_7C15 + 64'h632B_E59B_D9B4_E019;
    h = h ^ (h >> 29);
    h = h * 64'hBF58_476D_1CE4_E5B9;
    h = h ^ (h >> 32);
    if (h[63:60] < 5) begin
      return edge_word(h[43:40]);
    end
    return h[31:0];
  endfunction

  function automatic logic [255:0] sector_data(logic [39:0] sector);
    logic [255:0] data;
    for (int i = 0; i < 8; i++) begin
      data[32 * i +: 32] = mem_word({sector, 3'(i)});
    end
    return data;
  endfunction

  function automatic logic [127:0] element_at(logic [44:0] address, int size);
    logic [127:0] element;
    logic [44:0] byte_address;
    logic [31:0] word;
    element = 0;
    for (int j = 0; j < size; j++) begin
      byte_address = address + 45'(j);
      word = mem_word(byte_address[44:2]);
      element[8 * j +: 8] = word[8 * byte_address[1:0] +: 8];
    end
    return element;
  endfunction

  task automatic plant_element(logic [44:0] address, int size, logic [127:0] value);
    logic [44:0] byte_address;
    logic [31:0] word;
    for (int j = 0; j < size; j++) begin
      byte_address = address + 45'(j);
      word = mem_word(byte_address[44:2]);
      word[8 * byte_address[1:0] +: 8] = value[8 * j +: 8];
      planted[byte_address[44:2]] = word;
    end
  endtask

  // edge values of an n-bit component: zero, one, all ones, the sign bit and its neighbours, every
  // negative power of two and every positive one below the sign bit
  function automatic int edge_values(int width);
    return 2 * width + 3;
  endfunction

  function automatic logic [31:0] edge_value(int width, int k);
    logic [31:0] mask;
    logic [31:0] sign;
    mask = (width == 32) ? 32'hFFFF_FFFF : ((32'd1 << width) - 1);
    sign = 32'd1 << (width - 1);
    k = k % edge_values(width);
    case (k)
      0: return 0;
      1: return 1;
      2: return mask;
      3: return sign;
      4: return sign - 1;
      5: return sign + 1;
      default: begin
        if (k < width + 5) begin
          return (mask << (k - 5)) & mask;
        end
        return 32'd1 << (k - width - 4);
      end
    endcase
  endfunction

  // addresses and coalescing

  function automatic logic [44:0] lane_address(logic [44:0] base, logic [31:0] index, logic [15:0] stride,
                                               logic [11:0] offset);
    logic [63:0] sum;
    sum = {19'b0, base} + ({32'b0, index} * {48'b0, stride}) + {52'b0, offset};
    return sum[44:0];
  endfunction

  // one lane in ascending order; new entries come back in allocation order
  function automatic void coalesce_lane(inout coal_state_t state, input logic [44:0] address, input int size,
                                        output int low_g, output bit straddle, output int new_count,
                                        output logic [39:0] first_sector, output logic [39:0] second_sector);
    logic [39:0] sector;
    sector = address[44:5];
    new_count = 0;
    first_sector = 0;
    second_sector = 0;
    if (!state.have_last || sector != state.last_sector) begin
      state.have_last = 1;
      state.last_sector = sector;
      state.last_g = state.next_g;
      state.next_g++;
      first_sector = sector;
      new_count = 1;
    end
    low_g = state.last_g;
    straddle = (int'(address[4:0]) + size) > 32;
    if (straddle) begin
      state.last_sector = sector + 1;
      state.last_g = state.next_g;
      state.next_g++;
      if (new_count == 0) begin
        first_sector = sector + 1;
      end
      else begin
        second_sector = sector + 1;
      end
      new_count++;
    end
  endfunction

  // format table as the bench knows it
  logic [6:0] fmt_table [16];
  logic [6:0] fmt_saved [16];
  bit         fmt_pending [16];
  logic [6:0] fmt_pending_value [16];
  bit         fmt_commit_known [16];
  bit         fmt_commit_error [16];
  real        fmt_commit_time [16];
  real        fmt_clear_time = -1.0e9;

  // wave scoreboard, indexed by the low six bits of the wave number
  bit          wave_live [64];
  int          wave_number [64];
  logic [15:0] wave_dest [64];
  logic [6:0]  wave_format [64][2];
  bit          wave_candidate [64][2];
  bit          wave_racing [64];
  int          wave_components [64];
  logic [31:0] wave_active [64];
  int          wave_size [64];
  logic [44:0] wave_base [64];
  logic [15:0] wave_stride [64];
  logic [11:0] wave_offset [64];
  int          wave_beats [64];
  coal_state_t wave_coal [64];
  int          wave_header_edge [64];
  logic [44:0] lane_addr [64][32];
  int          lane_low [64][32];
  int          lane_due [64][32];
  int          lane_done [64][32];
  logic [3:0]  lane_written [64][32];
  int          lane_half_edge [64][32];
  bit          lane_low_first [64][32];
  int          lane_last_edge [64][32];

  // tracker entries as the bench allocates them, by allocation number modulo 1024; commands run up
  // to eight waves ahead of the tracker, so one ring of 256 tags is not enough
  int          entry_g [1024];
  logic [39:0] entry_sector [1024];
  int          entry_wave [1024];
  logic [31:0] entry_lanes [1024];
  bit          entry_low_half [1024];
  bit          entry_high_half [1024];
  bit          entry_returned [1024];
  int          entry_accept_edge [1024];
  int          entry_return_edge [1024];
  int          alloc_next = 0;
  int          request_next = 0;
  int          retire_next = 0;

  // command driver
  command_t    cmd_queue [$];
  int          cmd_beat = 0;
  bit          cmd_presenting = 0;
  bit          cmd_hold_headers = 0;
  int          cmd_gap_percent = 0;
  bit          cmd_accept_next = 0;
  int          waves_accepted = 0;
  int          first_accept_edge = -1;

  // reset control
  bit          core_reset_go = 0;
  int          core_reset_length = 8;
  bit          core_in_reset = 1;
  int          reset_fall_edge = 0;
  int          reset_release_edge = 12;
  int          reset_r = 13;
  int          resets_done = 0;
  bit          reset_garbage = 0;
  bit          apb_status_settled = 0;

  // L1 model
  int          l1_mode = 1;
  int          l1_latency = 48;
  int          l1_latency_min = 2;
  int          l1_latency_max = 40;
  int          l1_low_latency = 8;
  int          l1_high_latency = 100;
  int          l1_ready_percent = 100;
  int          l1_stall_permille = 0;
  int          l1_stall_length = 0;
  int          l1_ready_low_until = 0;
  int          l1_inject_percent = 0;
  int          l1_early_percent = 0;
  bit          l1_freeze = 0;
  int          l1_credits = 0;
  int          l1_release_edge = 29;
  int          prime_tag = -1;
  int          prime_delay = 0;
  int          pending_g [$];
  int          pending_due [$];
  int          returned_history [$];
  int          inject_g [$];
  logic [7:0]  inject_tag [$];
  int          inject_due [$];
  bit          req_was_waiting = 0;
  logic [47:0] req_last_data;
  int          presented_next = 0;
  bit          presented_new = 0;
  int          presented_g;
  bit          presented_ready;
  bit          credit_new = 0;
  int          stat_early_accepted = 0;
  int          stat_early_held = 0;

  // credit checker
  int          credits_seen = 0;
  int          credit_fifo [$];
  int          credit_delay_min = NEVER;
  int          credit_delay_max = 0;

  // register-file model
  bit          group_active = 0;
  int          group_wave = 0;
  logic [31:0] group_mask = 0;
  int          group_next = 0;
  bit          exact_latency = 0;
  int          latency_max = 0;
  string       latency_worst = "";
  int          latency_late = 0;
  int          steady_from = NEVER;
  int          steady_max = 0;
  string       steady_worst = "";
  int          last_beat_edges [$];
  int          header_edges [$];

  // bench counts, compared with the counters
  int          count_waves = 0;
  int          count_requests = 0;
  int          count_returns = 0;
  int          count_dropped = 0;
  int          count_bad_format = 0;

  // statistics
  int          stat_waves = 0;
  int          stat_beats = 0;
  int          stat_components = 0;
  int          stat_requests = 0;
  int          stat_returns = 0;
  int          stat_dropped = 0;
  int          stat_outstanding = 0;
  int          stat_in_flight = 0;
  int          stat_straddles = 0;
  int          stat_empty_last = 0;
  int          stat_apb = 0;
  int          stat_racing = 0;
  int          stat_cmd_low = 0;
  int          last_activity_edge = 0;

  // APB reset windows in which cmd_ready must be low
  real         cmd_low_from = 1.0e9;
  real         cmd_low_to = -1.0;

  function automatic int waves_in_flight();
    int n;
    n = 0;
    for (int s = 0; s < slots; s++) begin
      if (wave_live[s]) begin
        n++;
      end
    end
    return n;
  endfunction

  // models back to their reset state, with the sender, the L1 and the register file

  task automatic reset_core_models();
    cmd_queue.delete();
    cmd_beat = 0;
    cmd_presenting = 0;
    cmd_accept_next = 0;
    waves_accepted = 0;
    first_accept_edge = -1;
    for (int s = 0; s < slots; s++) begin
      wave_live[s] = 0;
    end
    for (int t = 0; t < records; t++) begin
      entry_returned[t] = 0;
    end
    alloc_next = 0;
    request_next = 0;
    retire_next = 0;
    presented_next = 0;
    presented_new = 0;
    pending_g.delete();
    pending_due.delete();
    returned_history.delete();
    inject_g.delete();
    inject_tag.delete();
    inject_due.delete();
    req_was_waiting = 0;
    l1_credits = 0;
    credits_seen = 0;
    credit_fifo.delete();
    group_active = 0;
    count_waves = 0;
    count_requests = 0;
    count_returns = 0;
    count_dropped = 0;
    count_bad_format = 0;
  endtask

  // command beats

  function automatic logic [127:0] header_beat(command_t c);
    return {1'b0, c.dest, c.count_m1, c.fmt_index, c.exec_mask, c.offset, c.stride, c.base};
  endfunction

  task automatic drive_command();
    cmd_valid = 0;
    if (core_in_reset && edge_count < reset_release_edge) begin
      return;
    end
    if (cmd_queue.size() == 0) begin
      return;
    end
    // a held header is withdrawn even if it was waiting, so that no header meets the table's clear
    if (cmd_beat == 0 && cmd_hold_headers) begin
      cmd_presenting = 0;
      return;
    end
    if (cmd_beat == 0 && !cmd_presenting) begin
      if (cmd_gap_percent > 0 && $urandom_range(99) < cmd_gap_percent) begin
        return;
      end
      cmd_queue[0].dest[5:0] = 6'(waves_accepted);
      cmd_presenting = 1;
    end
    cmd_valid = 1;
    if (cmd_beat == 0) begin
      cmd_data = header_beat(cmd_queue[0]);
    end
    else begin
      cmd_data = cmd_queue[0].index[4 * (cmd_beat - 1) +: 4];
    end
  endtask

  function automatic logic [6:0] header_format(int index, real header_time, output bit racing,
                                               output logic [6:0] other);
    racing = 0;
    other = fmt_table[index];
    if (header_time <= fmt_clear_time + period_ns) begin
      return fmt_saved[index];
    end
    if (!fmt_pending[index]) begin
      return fmt_table[index];
    end
    if (fmt_commit_known[index] && header_time > fmt_commit_time[index]) begin
      return fmt_commit_error[index] ? fmt_table[index] : fmt_pending_value[index];
    end
    if (fmt_commit_known[index] && fmt_commit_error[index]) begin
      return fmt_table[index];
    end
    racing = 1;
    other = fmt_pending_value[index];
    return fmt_table[index];
  endfunction

  task automatic accept_header(command_t c, int header_edge);
    int slot;
    bit racing;
    logic [6:0] fmt;
    logic [6:0] other;
    slot = waves_accepted % 64;
    if (waves_in_flight() >= 8) begin
      fail($sformatf("header of wave %0d accepted while eight waves are in flight", waves_accepted));
    end
    if (wave_live[slot]) begin
      fail($sformatf("wave ring slot %0d still live", slot));
    end
    fmt = header_format(c.fmt_index, edge_time + period_ns, racing, other);
    if (trace) begin
      $display("header of wave %0d at edge %0d (%0.3f ns): FMT[%0d] = %h%s", waves_accepted, header_edge,
               edge_time + period_ns, c.fmt_index, fmt, racing ? $sformatf(" or %h", other) : "");
    end
    wave_live[slot] = 1;
    wave_number[slot] = waves_accepted;
    wave_dest[slot] = c.dest;
    wave_format[slot][0] = fmt;
    wave_format[slot][1] = other;
    wave_candidate[slot][0] = 1;
    wave_candidate[slot][1] = racing;
    wave_racing[slot] = racing;
    if (racing) begin
      stat_racing++;
    end
    if (racing && (fmt[3:0] != other[3:0] || format_valid(fmt) != format_valid(other))) begin
      fail("bench: a racing format write must keep the layout and the validity");
    end
    wave_components[slot] = int'(c.count_m1) + 1;
    wave_active[slot] = format_valid(fmt) ? c.exec_mask : 32'b0;
    wave_size[slot] = element_size(fmt[3:0]);
    wave_base[slot] = c.base;
    wave_stride[slot] = c.stride;
    wave_offset[slot] = c.offset;
    wave_beats[slot] = 0;
    wave_coal[slot].have_last = 0;
    wave_coal[slot].last_sector = 0;
    wave_coal[slot].last_g = 0;
    wave_coal[slot].next_g = alloc_next;
    wave_header_edge[slot] = header_edge;
    for (int lane = 0; lane < lanes; lane++) begin
      lane_due[slot][lane] = 0;
      lane_done[slot][lane] = NEVER;
      lane_written[slot][lane] = 0;
      lane_last_edge[slot][lane] = NEVER;
    end
    waves_accepted++;
    count_waves++;
    if (!format_valid(fmt)) begin
      count_bad_format++;
    end
    stat_waves++;
    if (waves_in_flight() > stat_in_flight) begin
      stat_in_flight = waves_in_flight();
    end
    header_edges.push_back(header_edge);
  endtask

  task automatic accept_index_beat(command_t c, int beat);
    int slot;
    int low_g;
    bit straddle;
    int new_count;
    logic [39:0] first_sector;
    logic [39:0] second_sector;
    int lane;
    int tag;
    slot = (waves_accepted - 1) % 64;
    for (int i = 0; i < 4; i++) begin
      lane = 4 * beat + i;
      if (wave_active[slot][lane]) begin
        lane_addr[slot][lane] = lane_address(c.base, c.index[lane], c.stride, c.offset);
        coalesce_lane(wave_coal[slot], lane_addr[slot][lane], wave_size[slot], low_g, straddle, new_count,
                      first_sector, second_sector);
        for (int n = 0; n < new_count; n++) begin
          tag = alloc_next % 1024;
          entry_g[tag] = alloc_next;
          entry_sector[tag] = (n == 0) ? first_sector : second_sector;
          entry_wave[tag] = slot;
          entry_lanes[tag] = 0;
          entry_low_half[tag] = 0;
          entry_high_half[tag] = 0;
          entry_returned[tag] = 0;
          alloc_next++;
        end
        lane_low[slot][lane] = low_g;
        lane_due[slot][lane] = straddle ? 2 : 1;
        if (trace) begin
          $display("wave %0d lane %0d address %h entry %0d straddle %b", wave_number[slot], lane,
                   lane_addr[slot][lane], low_g, straddle);
        end
        entry_lanes[low_g % 1024][lane] = 1;
        if (straddle) begin
          entry_lanes[(low_g + 1) % 1024][lane] = 1;
          entry_low_half[low_g % 1024] = 1;
          entry_high_half[(low_g + 1) % 1024] = 1;
          stat_straddles++;
        end
      end
    end
    wave_beats[slot] = beat + 1;
  endtask

  task automatic sample_command();
    command_t c;
    if (!(cmd_valid === 1 && cmd_ready === 1)) begin
      return;
    end
    if (core_in_reset) begin
      fail($sformatf("command beat accepted at edge %0d during core reset", edge_count + 1));
    end
    if (first_accept_edge < 0) begin
      first_accept_edge = edge_count + 1;
    end
    c = cmd_queue[0];
    last_activity_edge = edge_count;
    if (cmd_beat == 0) begin
      accept_header(c, edge_count + 1);
      cmd_beat = 1;
    end
    else begin
      accept_index_beat(c, cmd_beat - 1);
      cmd_beat++;
      if (cmd_beat == 9) begin
        void'(cmd_queue.pop_front());
        cmd_beat = 0;
        cmd_presenting = 0;
      end
    end
  endtask

  // returns

  // straddled lanes by the cycles between their halves: 1, 2, 3 and more, low half first or not
  int          half_gaps [2][4];

  task automatic count_half_gap(int gap, bit low_first);
    int k;
    k = (gap >= 4) ? 3 : gap - 1;
    if (k >= 0) begin
      half_gaps[low_first][k]++;
    end
  endtask

  task automatic complete_entry(int tag, int sample_edge);
    int slot;
    slot = entry_wave[tag];
    entry_returned[tag] = 1;
    entry_return_edge[tag] = sample_edge;
    if (trace) begin
      $display("return of allocation %0d at edge %0d: wave %0d lanes %h", entry_g[tag], sample_edge,
               wave_number[slot], entry_lanes[tag]);
    end
    for (int lane = 0; lane < lanes; lane++) begin
      if (entry_lanes[tag][lane] && wave_live[slot]) begin
        lane_due[slot][lane]--;
        if (lane_due[slot][lane] == 1) begin
          lane_half_edge[slot][lane] = sample_edge;
          lane_low_first[slot][lane] = entry_g[tag] == lane_low[slot][lane];
        end
        if (lane_due[slot][lane] == 0) begin
          lane_done[slot][lane] = sample_edge;
          if (entry_high_half[tag] || entry_low_half[tag]) begin
            count_half_gap(sample_edge - lane_half_edge[slot][lane], lane_low_first[slot][lane]);
          end
        end
      end
    end
    while (retire_next < alloc_next && entry_returned[retire_next % 1024]) begin
      retire_next++;
    end
  endtask

  task automatic send_return(int tag, logic [7:0] wire_tag, logic [255:0] data, bit used);
    ret_valid = 1;
    ret_tag = wire_tag;
    ret_data = data;
    l1_credits--;
    count_returns++;
    stat_returns++;
    credit_fifo.push_back(edge_count + 1);
    last_activity_edge = edge_count;
    if (used) begin
      complete_entry(tag, edge_count + 1);
      returned_history.push_back(entry_g[tag]);
      if (returned_history.size() > 48) begin
        void'(returned_history.pop_front());
      end
    end
    else begin
      count_dropped++;
      stat_dropped++;
    end
  endtask

  task automatic drive_l1();
    int pick;
    int g;
    ret_valid = 0;
    if (core_in_reset || edge_count + 1 < l1_release_edge) begin
      l1_req_ready = 0;
      if (reset_garbage && edge_count + 1 >= reset_fall_edge + 3 && edge_count + 1 <= reset_r) begin
        ret_valid = 1;
        ret_tag = 8'($urandom);
        ret_data = {8{$urandom}};
      end
      return;
    end
    if (l1_freeze || edge_count + 1 < l1_ready_low_until) begin
      l1_req_ready = 0;
    end
    else begin
      if (l1_stall_permille > 0 && $urandom_range(999) < l1_stall_permille) begin
        l1_ready_low_until = edge_count + 1 + l1_stall_length;
      end
      l1_req_ready = ($urandom_range(99) < l1_ready_percent);
    end
    if (l1_freeze || l1_credits == 0) begin
      return;
    end
    for (int i = 0; i < inject_due.size(); i++) begin
      if (inject_due[i] <= edge_count + 1) begin
        send_return(inject_g[i] % 1024, inject_tag[i], ~sector_data(entry_sector[inject_g[i] % 1024]), 0);
        inject_g.delete(i);
        inject_tag.delete(i);
        inject_due.delete(i);
        return;
      end
    end
    if (l1_inject_percent > 0 && pending_g.size() > 0 && returned_history.size() > 0 &&
        $urandom_range(99) < l1_inject_percent) begin
      g = returned_history[$urandom_range(returned_history.size() - 1)];
      if (request_next <= g + 64) begin
        if ($urandom_range(1) == 0) begin
          send_return(g % 1024, 8'(g), ~sector_data(entry_sector[g % 1024]), 0);
        end
        else begin
          send_return(g % 1024, 8'(g + 128), {8{$urandom}}, 0);
        end
        return;
      end
    end
    pick = -1;
    for (int i = 0; i < pending_g.size(); i++) begin
      if (pending_due[i] <= edge_count + 1 && (pick < 0 || pending_due[i] < pending_due[pick])) begin
        pick = i;
      end
    end
    if (pick >= 0) begin
      g = pending_g[pick];
      pending_g.delete(pick);
      pending_due.delete(pick);
      send_return(g % 1024, 8'(g), sector_data(entry_sector[g % 1024]), 1);
    end
  endtask

  function automatic int return_due(int tag, int accept_edge);
    case (l1_mode)
      0: begin
        if (tag == prime_tag) begin
          return accept_edge + l1_latency + prime_delay;
        end
        return accept_edge + l1_latency;
      end
      1: return accept_edge + $urandom_range(l1_latency_max, l1_latency_min);
      2: begin
        if (entry_high_half[tag]) begin
          return accept_edge + l1_high_latency;
        end
        return accept_edge + l1_low_latency;
      end
      default: return NEVER;
    endcase
  endfunction

  // pair mode: the two halves of a straddled lane return l1_pair_gap cycles apart, pairs never overlap
  int          l1_pair_gap = 1;
  bit          l1_pair_low_first = 1;
  int          l1_pair_next = 0;

  task automatic schedule_pair(int high_g, int accept_edge);
    int first;
    first = accept_edge + l1_latency;
    if (first < l1_pair_next) begin
      first = l1_pair_next;
    end
    for (int i = 0; i < pending_g.size(); i++) begin
      if (pending_g[i] == high_g - 1) begin
        pending_due[i] = l1_pair_low_first ? first : first + l1_pair_gap;
      end
      if (pending_g[i] == high_g) begin
        pending_due[i] = l1_pair_low_first ? first + l1_pair_gap : first;
      end
    end
    l1_pair_next = first + l1_pair_gap + 1;
  endtask

  // return at the first edge after the request reaches l1_req_data, at or before its acceptance. It is
  // driven once the outputs are read, and a credit that arrives in the same cycle is left for the next edge.
  task automatic drive_early_return();
    int tag;
    if (!presented_new || l1_early_percent == 0 || core_in_reset || edge_count + 1 < l1_release_edge || l1_freeze) begin
      return;
    end
    if (ret_valid === 1 || l1_credits - int'(credit_new) <= 0 || $urandom_range(99) >= l1_early_percent) begin
      return;
    end
    tag = presented_g % 1024;
    for (int i = 0; i < pending_g.size(); i++) begin
      if (pending_g[i] == presented_g) begin
        pending_g.delete(i);
        pending_due.delete(i);
        break;
      end
    end
    if (presented_ready) begin
      stat_early_accepted++;
    end
    else begin
      stat_early_held++;
    end
    send_return(tag, 8'(presented_g), sector_data(entry_sector[tag]), 1);
  endtask

  task automatic sample_request();
    int tag;
    int g;
    logic [47:0] expected;
    presented_new = 0;
    if (core_in_reset || edge_count < reset_r) begin
      req_was_waiting = 0;
      return;
    end
    if (req_was_waiting && (l1_req_valid !== 1 || l1_req_data !== req_last_data)) begin
      fail($sformatf("l1_req_valid fell or l1_req_data changed before acceptance (held %h, now valid %b data %h)",
                     req_last_data, l1_req_valid, l1_req_data));
    end
    req_was_waiting = (l1_req_valid === 1) && (l1_req_ready !== 1);
    req_last_data = l1_req_data;
    if (l1_req_valid === 1 && request_next >= presented_next && request_next < alloc_next &&
        l1_req_data === {8'(request_next), entry_sector[request_next % 1024]}) begin
      presented_new = 1;
      presented_g = request_next;
      presented_ready = l1_req_ready === 1;
      presented_next = request_next + 1;
    end
    if (!(l1_req_valid === 1 && l1_req_ready === 1)) begin
      return;
    end
    last_activity_edge = edge_count;
    g = request_next;
    tag = g % 1024;
    if (g >= alloc_next) begin
      fail($sformatf("unexpected L1 request %h (tag %h sector %h): no entry is due", l1_req_data,
                     l1_req_data[47:40], l1_req_data[39:0]));
      return;
    end
    expected = {8'(g), entry_sector[tag]};
    if (l1_req_data !== expected) begin
      fail($sformatf("L1 request %0d of the run: tag %h sector %h, expected tag %h (entry %0d wrap %0d) sector %h (wave %0d)",
                     stat_requests, l1_req_data[47:40], l1_req_data[39:0], expected[47:40], g % 64, (g / 64) % 4,
                     expected[39:0], wave_number[entry_wave[tag]]));
    end
    if (g >= retire_next + 63) begin
      fail($sformatf("entry %0d (allocation %0d) requested while allocation %0d, the entry after it, is not retired",
                     g % 64, g, g - 63));
    end

    // a request that is not its wave's last was closed by the next allocation, which is bound the same way
    else if (g + 1 < wave_coal[entry_wave[tag]].next_g && g + 1 >= retire_next + 63) begin
      fail($sformatf("entry %0d (allocation %0d) allocated while allocation %0d, the entry after it, is not retired",
                     (g + 1) % 64, g + 1, g - 62));
    end
    if (g - retire_next + 1 > stat_outstanding) begin
      stat_outstanding = g - retire_next + 1;
    end
    if (g + 1 < wave_coal[entry_wave[tag]].next_g && g - retire_next + 2 > stat_outstanding) begin
      stat_outstanding = g - retire_next + 2;
    end
    request_next++;
    count_requests++;
    stat_requests++;
    entry_accept_edge[tag] = edge_count + 1;
    if (entry_returned[tag]) begin
      return;
    end
    pending_g.push_back(g);
    pending_due.push_back(return_due(tag, edge_count + 1));
    if (l1_mode == 4 && entry_high_half[tag] && !entry_low_half[tag]) begin
      schedule_pair(g, edge_count + 1);
    end
  endtask

  task automatic sample_credit();
    int delay;
    credit_new = 0;
    if (edge_count <= reset_fall_edge + 2) begin
      return;
    end
    if (edge_count < reset_r + 16) begin
      if (ret_credit !== 0) begin
        fail($sformatf("ret_credit high at edge %0d, before r + 16 = %0d", edge_count, reset_r + 16));
      end
      return;
    end
    if (edge_count < reset_r + 24 && ret_credit !== 1) begin
      fail($sformatf("initial credit %0d missing at edge %0d (r + %0d)", edge_count - reset_r - 15, edge_count,
                     edge_count - reset_r));
    end
    if (ret_credit !== 1) begin
      return;
    end
    credits_seen++;
    if (edge_count >= l1_release_edge) begin
      l1_credits++;
      credit_new = 1;
    end
    if (credits_seen > 8) begin
      if (credit_fifo.size() == 0) begin
        fail($sformatf("credit %0d at edge %0d without a return to pay for it", credits_seen, edge_count));
      end
      else begin
        delay = edge_count - credit_fifo.pop_front();
        if (delay < credit_delay_min) begin
          credit_delay_min = delay;
        end
        if (delay > credit_delay_max) begin
          credit_delay_max = delay;
        end
      end
    end
  endtask

  task automatic sample_quiet();
    if (!(core_in_reset || edge_count <= reset_r + 1)) begin
      return;
    end
    if (edge_count < reset_fall_edge + 3) begin
      return;
    end
    if (cmd_ready !== 0 || l1_req_valid !== 0 || wb_n_valid !== 0 || wb_s_valid !== 0) begin
      fail($sformatf("port not quiet at edge %0d in core reset (fall after edge %0d, r = %0d): cmd_ready %b l1_req_valid %b wb valid %b%b",
                     edge_count, reset_fall_edge, reset_r, cmd_ready, l1_req_valid, wb_n_valid, wb_s_valid));
    end
  endtask

  // register-file model

  function automatic logic [31:0] expected_value(int slot, int lane, int candidate, int comp);
    return convert(wave_format[slot][candidate], element_at(lane_addr[slot][lane], wave_size[slot]), comp);
  endfunction

  task automatic check_group_start(int slot, logic [31:0] mask);
    bit reported;
    for (int lane = 0; lane < lanes; lane++) begin
      if (wave_active[slot][lane] && !mask[lane] && lane_written[slot][lane] == 0 &&
          lane_done[slot][lane] <= edge_count - WRITEBACK_LATENCY) begin
        fail($sformatf("wave %0d lane %0d, whole since edge %0d, is missing from the group that starts at edge %0d",
                       wave_number[slot], lane, lane_done[slot][lane], edge_count));
      end
    end
    for (int s = 0; s < slots; s++) begin
      if (wave_live[s] && wave_number[s] < wave_number[slot]) begin
        reported = 0;
        for (int lane = 0; lane < lanes; lane++) begin
          if (wave_active[s][lane] && lane_written[s][lane] == 0 && lane_done[s][lane] <= edge_count - WRITEBACK_LATENCY) begin
            if (!reported) begin
              fail($sformatf("group of wave %0d starts at edge %0d while older wave %0d lane %0d waits (whole since edge %0d)",
                             wave_number[slot], edge_count, wave_number[s], lane, lane_done[s][lane]));
            end
            reported = 1;
          end
        end
      end
    end
  endtask

  task automatic finish_wave(int slot);
    for (int lane = 0; lane < lanes; lane++) begin
      if (wave_active[slot][lane] && lane_written[slot][lane] != 4'((1 << wave_components[slot]) - 1)) begin
        fail($sformatf("last beat of wave %0d at edge %0d, but lane %0d has components %b of %0d",
                       wave_number[slot], edge_count, lane, lane_written[slot][lane], wave_components[slot]));
      end
    end
    wave_live[slot] = 0;
    last_beat_edges.push_back(edge_count);
  endtask

  task automatic sample_writeback();
    logic [31:0] mask;
    logic [1023:0] data;
    int slot;
    int comp;
    int count;
    bit match [2];
    logic [31:0] expected;
    logic [31:0] seen;
    int latency;
    string first_miss;
    // comp and dest are compared only with a beat, since a gate-level start leaves them unknown until then
    if (edge_count > 2 && ({wb_n_valid, wb_n_last} !== {wb_s_valid, wb_s_last} ||
        (wb_n_valid === 1 && {wb_n_comp, wb_n_dest} !== {wb_s_comp, wb_s_dest}))) begin
      fail($sformatf("north and south writeback control differ: valid %b/%b last %b/%b comp %0d/%0d dest %h/%h",
                     wb_n_valid, wb_s_valid, wb_n_last, wb_s_last, wb_n_comp, wb_s_comp, wb_n_dest, wb_s_dest));
    end
    if (edge_count <= reset_fall_edge + 2 || (core_in_reset || edge_count <= reset_r + 1)) begin
      group_active = 0;
      return;
    end
    if (wb_n_valid !== 1) begin
      if (group_active) begin
        fail($sformatf("group of wave %0d broken at edge %0d: no beat for component %0d",
                       wave_number[group_wave], edge_count, group_next));
        group_active = 0;
      end
      return;
    end
    last_activity_edge = edge_count;
    stat_beats++;
    mask = {wb_s_mask, wb_n_mask};
    data = {wb_s_data, wb_n_data};
    comp = int'(wb_n_comp);
    slot = int'(wb_n_dest[5:0]);
    if (!wave_live[slot] || wave_dest[slot] != wb_n_dest) begin
      fail($sformatf("beat for dest %h (comp %0d mask %h last %b), which names no wave in flight",
                     wb_n_dest, comp, mask, wb_n_last));
      group_active = 0;
      return;
    end
    count = wave_components[slot];
    if (group_active) begin
      if (slot != group_wave || comp != group_next || mask != group_mask) begin
        fail($sformatf("group of wave %0d (mask %h) interrupted at component %0d by wave %0d comp %0d mask %h",
                       wave_number[group_wave], group_mask, group_next, wave_number[slot], comp, mask));
        group_active = 0;
      end
      else begin
        group_next++;
        group_active = group_next < count;
      end
    end
    else if (mask != 0) begin
      if (comp != 0) begin
        fail($sformatf("wave %0d group starts with component %0d (mask %h)", wave_number[slot], comp, mask));
      end
      else begin
        check_group_start(slot, mask);
        group_wave = slot;
        group_mask = mask;
        group_next = 1;
        group_active = count > 1;
      end
    end
    else if (wb_n_last !== 1) begin
      fail($sformatf("wave %0d beat with an empty mask that is not its last", wave_number[slot]));
    end
    if (comp >= count) begin
      fail($sformatf("wave %0d beat for component %0d of %0d", wave_number[slot], comp, count));
      comp = 3;
    end
    match[0] = 1;
    match[1] = 1;
    first_miss = "";
    for (int lane = 0; lane < lanes; lane++) begin
      if (!mask[lane]) begin
        continue;
      end
      if (!wave_active[slot][lane]) begin
        fail($sformatf("wave %0d beat comp %0d carries inactive lane %0d", wave_number[slot], comp, lane));
        continue;
      end
      if (lane_written[slot][lane][comp]) begin
        fail($sformatf("wave %0d lane %0d component %0d written twice", wave_number[slot], lane, comp));
      end
      if (lane_done[slot][lane] > edge_count - WRITEBACK_LATENCY) begin
        fail($sformatf("wave %0d lane %0d component %0d at edge %0d, but its element is whole only at edge %0d",
                       wave_number[slot], lane, comp, edge_count,
                       lane_done[slot][lane] == NEVER ? -1 : lane_done[slot][lane]));
      end
      seen = data[32 * lane +: 32];
      for (int k = 0; k < 2; k++) begin
        if (wave_candidate[slot][k]) begin
          expected = expected_value(slot, lane, k, comp);
          if (seen !== expected) begin
            match[k] = 0;
            if (first_miss == "") begin
              first_miss = $sformatf("lane %0d comp %0d format %h address %h element %h: expected %h, seen %h",
                                     lane, comp, wave_format[slot][k], lane_addr[slot][lane],
                                     element_at(lane_addr[slot][lane], wave_size[slot]), expected, seen);
            end
          end
        end
      end
      lane_written[slot][lane][comp] = 1;
      if (comp == count - 1) begin
        lane_last_edge[slot][lane] = edge_count;
      end
      stat_components++;
      if (exact_latency && edge_count != lane_done[slot][lane] + WRITEBACK_LATENCY + comp) begin
        fail($sformatf("wave %0d lane %0d component %0d at edge %0d, expected t + %0d = %0d for the return at t = %0d",
                       wave_number[slot], lane, comp, edge_count, WRITEBACK_LATENCY + comp,
                       lane_done[slot][lane] + WRITEBACK_LATENCY + comp, lane_done[slot][lane]));
      end
      if (comp == count - 1 && lane_done[slot][lane] != NEVER) begin
        latency = edge_count - lane_done[slot][lane];
        if (latency > 11) begin
          latency_late++;
        end
        if (latency > latency_max) begin
          latency_max = latency;
          latency_worst = $sformatf("wave %0d lane %0d, return sampled at edge %0d, component %0d at edge %0d",
                                    wave_number[slot], lane, lane_done[slot][lane], comp, edge_count);
        end
        if (wave_number[slot] >= steady_from && latency > steady_max) begin
          steady_max = latency;
          steady_worst = $sformatf("wave %0d lane %0d, return sampled at edge %0d, component %0d at edge %0d",
                                   wave_number[slot] - steady_from + 10, lane, lane_done[slot][lane], comp,
                                   edge_count);
        end
      end
    end
    if (wave_candidate[slot][0] && !match[0]) begin
      wave_candidate[slot][0] = 0;
    end
    if (wave_candidate[slot][1] && !match[1]) begin
      wave_candidate[slot][1] = 0;
    end
    if (!wave_candidate[slot][0] && !wave_candidate[slot][1]) begin
      fail($sformatf("wave %0d data mismatch: %s", wave_number[slot], first_miss));
      wave_candidate[slot][0] = 1;
    end
    if (wb_n_last === 1) begin
      if (group_active) begin
        fail($sformatf("wave %0d last beat at component %0d inside its group", wave_number[slot], comp));
        group_active = 0;
      end
      if (mask == 0) begin
        stat_empty_last++;
      end
      finish_wave(slot);
    end
  endtask

  // clk domain: one process drives every input and checks every output

  always @(posedge clk) begin
    edge_count++;
    edge_time = $realtime;
    #(DRIVE);
    if (core_reset_go) begin
      core_reset_go = 0;
      rst_n = 0;
      core_in_reset = 1;
      reset_fall_edge = edge_count;
      reset_release_edge = edge_count + core_reset_length;
      reset_r = reset_release_edge + 1;
      l1_release_edge = reset_r + 16;
      reset_core_models();
      resets_done++;
    end
    if (core_in_reset && edge_count >= reset_release_edge) begin
      rst_n = 1;
      core_in_reset = 0;
    end
    drive_command();
    drive_l1();
    #(SAMPLE - DRIVE);
    if (trace) begin
      $display("edge %0d: cmd %b/%b beat %0d, req %b/%b %h, ret %b %h, credit %b, wb %b last %b comp %0d dest %h mask %h",
               edge_count, cmd_valid, cmd_ready, cmd_beat, l1_req_valid, l1_req_ready, l1_req_data, ret_valid,
               ret_tag, ret_credit, wb_n_valid, wb_n_last, wb_n_comp, wb_n_dest, {wb_s_mask, wb_n_mask});
    end
    sample_quiet();
    sample_credit();
    sample_writeback();
    sample_request();
    drive_early_return();
    sample_command();
    if (edge_time >= cmd_low_from && edge_time <= cmd_low_to) begin
      stat_cmd_low++;
      if (cmd_ready !== 0) begin
        fail($sformatf("cmd_ready high at %0.3f ns while the APB reset holds the format table", edge_time));
      end
    end
    if (edge_count - last_activity_edge > 4000 && !finished && (waves_in_flight() > 0 || pending_g.size() > 0)) begin
      fail("watchdog: no progress for 4000 cycles with work in flight");
      abort_run = 1;
    end
    if (edge_count > run_edge_limit && !finished) begin
      fail($sformatf("watchdog: run longer than %0d cycles", run_edge_limit));
      abort_run = 1;
    end
    if (abort_run) begin
      end_run();
    end
  end

  // APB master and monitor

  bit  apb_busy = 0;
  real apb_start_time;
  int  apb_start_edge;
  int  apb_end_edge;
  bit  apb_watch = 0;

  always @(posedge pclk) begin
    #(SAMPLE);
    if (apb_watch) begin
      if (apb_prdata !== 0 && !(apb_psel && apb_penable && apb_pready === 1 && !apb_pwrite)) begin
        fail($sformatf("apb_prdata %h outside the cycle where a read ends", apb_prdata));
      end
      if (presetn === 0 && apb_psel && apb_penable && apb_pready === 1) begin
        fail("APB transfer ends while presetn is low");
      end
    end
  end

  // one transfer at a time, requested through apb_request; a transfer is abandoned when presetn falls
  bit          apb_request = 0;
  bit          apb_request_write;
  logic [11:0] apb_request_address;
  logic [31:0] apb_request_wdata;
  bit          apb_request_now;
  logic [31:0] apb_result_data;
  bit          apb_result_error;

  task automatic apb_transfer();
    int waits;
    int index;
    bit fmt_write;
    bit ended;
    index = int'(apb_request_address[5:2]);
    fmt_write = apb_request_write && apb_request_address < 12'h040 && apb_request_address[1:0] == 0;
    if (!apb_request_now) begin
      @(posedge pclk);
    end
    #(DRIVE);
    apb_result_data = 0;
    apb_result_error = 1;
    if (presetn !== 1) begin
      return;
    end
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = apb_request_write;
    apb_paddr = apb_request_address;
    apb_pwdata = apb_request_wdata;
    apb_busy = 1;
    apb_start_time = $realtime;
    apb_start_edge = edge_count;
    if (fmt_write) begin
      fmt_pending[index] = 1;
      fmt_pending_value[index] = apb_request_wdata[6:0];
      fmt_commit_known[index] = 0;
    end
    @(posedge pclk);
    #(DRIVE);
    if (presetn !== 1) begin
      apb_abandon();
      return;
    end
    apb_penable = 1;
    waits = 0;
    ended = 0;
    while (!ended) begin
      #(SAMPLE - DRIVE);
      ended = apb_pready === 1;
      if (!ended) begin
        @(posedge pclk);
        #(DRIVE);
        if (presetn !== 1) begin
          apb_abandon();
          return;
        end
        waits++;
        if (waits > 200) begin
          fail($sformatf("APB transfer to %h did not end in 200 pclk cycles", apb_request_address));
          apb_abandon();
          return;
        end
      end
    end
    apb_result_data = apb_prdata;
    apb_result_error = apb_pslverr;
    if (fmt_write) begin
      fmt_commit_known[index] = 1;
      fmt_commit_error[index] = apb_result_error;
      fmt_commit_time[index] = $realtime - SAMPLE + PCLK_PERIOD;
    end
    @(posedge pclk);
    apb_end_edge = edge_count;
    if (fmt_write) begin
      if (!apb_result_error) begin
        fmt_table[index] = apb_request_wdata[6:0];
      end
      fmt_pending[index] = 0;
    end
    #(DRIVE);
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_busy = 0;
    stat_apb++;
  endtask

  always begin
    wait (apb_request);
    apb_transfer();
    apb_request = 0;
  end

  // now starts the transfer in the current pclk cycle
  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] wdata, output logic [31:0] rdata,
                            output bit error, input bit now = 0);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_wdata = wdata;
    apb_request_now = now;
    apb_request = 1;
    wait (!apb_request);
    rdata = apb_result_data;
    error = apb_result_error;
  endtask

  task automatic apb_abandon();
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_busy = 0;
    for (int i = 0; i < 16; i++) begin
      fmt_pending[i] = 0;
    end
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] wdata, int expect_error = 0);
    logic [31:0] rdata;
    bit error;
    apb_access(1, address, wdata, rdata, error);
    if (expect_error >= 0 && error != expect_error[0]) begin
      fail($sformatf("APB write %h to %h ended with pslverr %b, expected %0d", wdata, address, error, expect_error));
    end
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] rdata, input int expect_error = 0);
    bit error;
    apb_access(0, address, 0, rdata, error);
    if (expect_error >= 0 && error != expect_error[0]) begin
      fail($sformatf("APB read of %h ended with pslverr %b, expected %0d", address, error, expect_error));
    end
  endtask

  task automatic apb_expect(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] rdata;
    apb_read(address, rdata);
    if (rdata !== expected) begin
      fail($sformatf("%s: register %h reads %h, expected %h", what, address, rdata, expected));
    end
  endtask

  // headers are held around the write unless the caller wants them to race it
  task automatic program_format(int index, logic [6:0] value, bit race = 0);
    bit held;
    held = cmd_hold_headers;
    if (!race) begin
      cmd_hold_headers = 1;
      wait_edges(2);
    end
    apb_write(12'(4 * index), {25'b0, value});
    cmd_hold_headers = held;
  endtask

  task automatic check_table(string what);
    for (int i = 0; i < 16; i++) begin
      apb_expect(12'(4 * i), {25'b0, fmt_table[i]}, $sformatf("%s, FMT[%0d]", what, i));
    end
  endtask

  task automatic check_counters(string what);
    int expected [5];
    string names [5];
    expected = '{count_waves, count_requests, count_returns, count_dropped, count_bad_format};
    names = '{"WAVES", "REQUESTS", "RETURNS", "DROPPED", "BAD_FORMAT"};
    for (int i = 0; i < 5; i++) begin
      apb_expect(12'(12'h040 + 4 * i), expected[i], {what, ", ", names[i]});
    end
    note($sformatf("counters match at %s: WAVES %0d REQUESTS %0d RETURNS %0d DROPPED %0d BAD_FORMAT %0d", what,
                   count_waves, count_requests, count_returns, count_dropped, count_bad_format));
  endtask

  // APB reset of the given length in pclk cycles; the bench holds headers and the L1 around it so
  // that the counters restart from a known point
  task automatic apb_reset(int cycles, bit first_access = 0, logic [11:0] address = 0, logic [31:0] wdata = 0,
                           output bit first_error);
    logic [31:0] rdata;
    real fall;
    real rise;
    first_error = 1;
    @(posedge pclk);
    #(DRIVE / 2.0);
    presetn = 0;
    fall = $realtime;
    cmd_hold_headers = 1;
    l1_freeze = 1;
    fmt_saved = fmt_table;
    fmt_clear_time = fall;
    cmd_low_from = fall + 3.0 * PCLK_PERIOD + 4.0 * period_ns;
    cmd_low_to = 1.0e9;
    for (int i = 0; i < 16; i++) begin
      fmt_table[i] = 0;
      fmt_pending[i] = 0;
    end
    repeat (cycles) @(posedge pclk);
    #(DRIVE / 2.0);
    presetn = 1;
    rise = $realtime;
    cmd_low_to = rise + 2.0 * period_ns;
    if (first_access) begin
      apb_access(1, address, wdata, rdata, first_error, 1);
      if (!first_error && address < 12'h040) begin
        fmt_table[address[5:2]] = wdata[6:0];
      end
    end
    while ($realtime < rise + 3.0 * PCLK_PERIOD + 4.0 * period_ns) begin
      @(posedge clk);
    end
    count_waves = 0;
    count_requests = 0;
    count_returns = 0;
    count_dropped = 0;
    count_bad_format = 0;
    cmd_hold_headers = 0;
    l1_freeze = 0;
  endtask

  task automatic core_reset(int length);
    core_reset_length = length;
    core_reset_go = 1;
    while (core_reset_go) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_edges(int n);
    repeat (n) @(posedge clk);
  endtask

  // waits until the APB side sees the core out of reset
  task automatic wait_core_ready();
    while (core_in_reset || edge_count < reset_r + 24) begin
      @(posedge clk);
    end
    repeat (4) @(posedge pclk);
  endtask

  task automatic wait_commands_sent();
    while (cmd_queue.size() > 0) begin
      @(posedge clk);
    end
  endtask

  task automatic drain(string what, int limit = 20000);
    int start;
    start = edge_count;
    while (cmd_queue.size() > 0 || waves_in_flight() > 0 || request_next < alloc_next || pending_g.size() > 0 ||
           group_active) begin
      @(posedge clk);
      if (edge_count - start > limit || finished) begin
        fail($sformatf("%s: not drained after %0d cycles: %0d commands, %0d waves, %0d requests, %0d returns left",
                       what, limit, cmd_queue.size(), waves_in_flight(), alloc_next - request_next, pending_g.size()));
        report_waves();
        abort_run = 1;
        wait_edges(2);
        return;
      end
    end
    wait_edges(24);
    if (l1_credits != 8) begin
      fail($sformatf("%s: the L1 holds %0d credits after draining, expected 8", what, l1_credits));
    end
    if (credit_fifo.size() != 0) begin
      fail($sformatf("%s: %0d returns never got their credit", what, credit_fifo.size()));
    end
  endtask

  task automatic report_waves();
    for (int s = 0; s < slots; s++) begin
      if (wave_live[s]) begin
        $display("  wave %0d dest %h format %h active %h comps %0d beats %0d", wave_number[s], wave_dest[s],
                 wave_format[s][0], wave_active[s], wave_components[s], wave_beats[s]);
        for (int lane = 0; lane < lanes; lane++) begin
          if (wave_active[s][lane] && lane_written[s][lane] != 4'((1 << wave_components[s]) - 1)) begin
            $display("    lane %0d due %0d done %0d written %b low entry %0d", lane, lane_due[s][lane],
                     lane_done[s][lane], lane_written[s][lane], lane_low[s][lane]);
          end
        end
      end
    end
  endtask

  task automatic end_run();
    if (finished) begin
      return;
    end
    finished = 1;
    $display("[%s] checked %0d waves (%0d with an empty last beat), %0d beats, %0d lane components, %0d straddles",
             test_name, stat_waves, stat_empty_last, stat_beats, stat_components, stat_straddles);
    $display("[%s] checked %0d L1 requests, %0d returns (%0d dropped), %0d APB transfers, %0d core resets",
             test_name, stat_requests, stat_returns, stat_dropped, stat_apb, resets_done);
    $display("[%s] most outstanding entries %0d, most waves in flight %0d, credit delay %0d to %0d cycles",
             test_name, stat_outstanding, stat_in_flight, credit_delay_min == NEVER ? 0 : credit_delay_min,
             credit_delay_max);
    if (credit_delay_min != NEVER && credit_delay_max > credit_delay_min + 8) begin
      errors++;
      $display("ERROR: a credit waited %0d cycles, more than the 8 owed credits ahead of it explain",
               credit_delay_max);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("[%s] %0d errors", test_name, errors);
      $display("BENCH FAIL");
      $error("%0d checks failed", errors);
    end
    $finish;
  endtask

  // commands

  function automatic logic [15:0] random_dest();
    return 16'($urandom);
  endfunction

  function automatic command_t make_command(int fmt_index, int count, logic [44:0] base, logic [15:0] stride,
                                            logic [11:0] offset, logic [31:0] exec_mask);
    command_t c;
    c.dest = random_dest();
    c.count_m1 = 2'(count - 1);
    c.fmt_index = 4'(fmt_index);
    c.exec_mask = exec_mask;
    c.offset = offset;
    c.stride = stride;
    c.base = base;
    for (int lane = 0; lane < lanes; lane++) begin
      c.index[lane] = lane;
    end
    return c;
  endfunction

  function automatic logic [44:0] random_base();
    return {13'($urandom), $urandom};
  endfunction

  // kinds: 0 aligned stream, 1 unaligned stream, 2 all straddling, 3 stride 0, 4 large strides,
  // 5 top of the address space, 6 sparse, 7 one lane, 8 no lane, 9 random indices
  function automatic command_t random_command(int kind, int fmt_index, int count);
    command_t c;
    int size;
    size = element_size(fmt_table[fmt_index][3:0]);
    if (size == 0) begin
      size = 4;
    end
    c = make_command(fmt_index, count, random_base(), 16'(size), 12'($urandom), 32'hFFFF_FFFF);
    case (kind)
      0: begin
        c.base[4:0] = 0;
        c.offset = 0;
      end
      2: begin
        c.base[4:0] = 0;
        c.offset = 12'(32 - size / 2);
        c.stride = 64;
      end
      3: begin
        c.stride = 0;
        for (int lane = 0; lane < lanes; lane++) begin
          c.index[lane] = $urandom;
        end
      end
      4: begin
        c.stride = 16'($urandom);
        for (int lane = 0; lane < lanes; lane++) begin
          c.index[lane] = $urandom;
        end
      end
      5: begin
        c.base = 45'h1FFF_FFFF_FFFF - 45'($urandom_range(200));
      end
      6: begin
        c.exec_mask = $urandom;
        c.stride = 16'($urandom_range(40));
        for (int lane = 0; lane < lanes; lane++) begin
          c.index[lane] = $urandom_range(15);
        end
      end
      7: c.exec_mask = 32'd1 << $urandom_range(31);
      8: c.exec_mask = 0;
      9: begin
        for (int lane = 0; lane < lanes; lane++) begin
          c.index[lane] = $urandom_range(300);
        end
      end
      default: begin
      end
    endcase
    return c;
  endfunction

  bit traffic_on = 0;
  int traffic_kinds = 10;

  task automatic traffic();
    while (traffic_on) begin
      if (cmd_queue.size() < 2) begin
        cmd_queue.push_back(random_command($urandom_range(traffic_kinds - 1), $urandom_range(15),
                                           $urandom_range(4, 1)));
      end
      @(posedge clk);
    end
  endtask

  function automatic logic [6:0] random_valid_format();
    logic [6:0] value;
    do begin
      value = 7'($urandom);
    end while (!format_valid(value));
    return value;
  endfunction

  // vectors from the reference model

  int           vector_waves = 0;
  command_t     vector_command [64];
  logic [6:0]   vector_format [64];
  logic [3:0]   valid_rom [0:127];
  logic [175:0] unpack_rom [0:8191];
  logic [303:0] mem_rom [0:127];

  task automatic check_vectors();
    int fd;
    int cases;
    int n_unpack;
    int n_sectors;
    int n_lanes;
    int n_requests;
    logic [63:0] field [0:6];
    logic [63:0] lane_field [0:3];
    logic [63:0] value;
    logic [31:0] index [32];
    coal_state_t state;
    int low_g;
    bit straddle;
    int new_count;
    logic [39:0] first_sector;
    logic [39:0] second_sector;
    logic [39:0] sectors [$];
    int size;
    logic [44:0] address;
    logic [6:0] fmt;
    logic [127:0] element;
    int mismatches;
    mismatches = 0;

    $readmemh("tests/cases/fmt_valid.hex", valid_rom);
    for (int v = 0; v < 128; v++) begin
      if (valid_rom[v] !== 4'(format_valid(7'(v)))) begin
        fail($sformatf("vectors: format %h validity %h, bench says %b", v, valid_rom[v], format_valid(7'(v))));
      end
    end

    for (int i = 0; i < 8192; i++) begin
      unpack_rom[i] = '1;
    end
    $readmemh("tests/cases/unpack.hex", unpack_rom);
    n_unpack = 0;
    while (n_unpack < 8192 && unpack_rom[n_unpack][175:168] != 8'hFF) begin
      value[31:0] = convert(unpack_rom[n_unpack][174:168], unpack_rom[n_unpack][159:32],
                            int'(unpack_rom[n_unpack][167:160]));
      if (value[31:0] !== unpack_rom[n_unpack][31:0]) begin
        mismatches++;
        if (mismatches < 10) begin
          fail($sformatf("vectors: format %h comp %0d element %h gives %h, bench says %h",
                         unpack_rom[n_unpack][175:168], unpack_rom[n_unpack][167:160], unpack_rom[n_unpack][159:32],
                         unpack_rom[n_unpack][31:0], value[31:0]));
        end
      end
      n_unpack++;
    end
    if (n_unpack < 1000) begin
      fail($sformatf("vectors: only %0d unpack vectors read", n_unpack));
    end

    for (int i = 0; i < 128; i++) begin
      mem_rom[i] = '1;
    end
    $readmemh("tests/cases/mem.hex", mem_rom);
    n_sectors = 0;
    while (n_sectors < 128 && mem_rom[n_sectors][303:296] != 8'hFF) begin
      if (sector_data(mem_rom[n_sectors][295:256]) !== mem_rom[n_sectors][255:0]) begin
        fail($sformatf("vectors: sector %h memory differs", mem_rom[n_sectors][295:256]));
      end
      n_sectors++;
    end

    fd = $fopen("tests/cases/coalesce.txt", "r");
    if (fd == 0) begin
      fail("vectors: tests/cases/coalesce.txt not readable");
    end
    else begin
      void'($fscanf(fd, "%h", value));
      cases = int'(value);
      for (int n = 0; n < cases; n++) begin
        for (int f = 0; f < 7; f++) begin
          void'($fscanf(fd, "%h", field[f]));
        end
        for (int lane = 0; lane < lanes; lane++) begin
          void'($fscanf(fd, "%h", value));
          index[lane] = value[31:0];
        end
        fmt = field[5][6:0];
        size = element_size(fmt[3:0]);
        state.have_last = 0;
        state.last_sector = 0;
        state.last_g = 0;
        state.next_g = int'(field[0]);
        sectors.delete();
        for (int lane = 0; lane < lanes; lane++) begin
          for (int f = 0; f < 4; f++) begin
            void'($fscanf(fd, "%h", lane_field[f]));
          end
          if (!(format_valid(fmt) && field[4][lane])) begin
            if (lane_field[0] != 0) begin
              fail($sformatf("vectors: case %0d lane %0d active in the model only", n, lane));
            end
            continue;
          end
          address = lane_address(field[1][44:0], index[lane], field[2][15:0], field[3][11:0]);
          coalesce_lane(state, address, size, low_g, straddle, new_count, first_sector, second_sector);
          if (new_count > 0) begin
            sectors.push_back(first_sector);
          end
          if (new_count > 1) begin
            sectors.push_back(second_sector);
          end
          if (lane_field[0] != 1 || lane_field[1][44:0] != address || lane_field[2][0] != straddle ||
              int'(lane_field[3]) != low_g) begin
            fail($sformatf("vectors: case %0d lane %0d model %h %h %h %h, bench 1 %h %h %h", n, lane, lane_field[0],
                           lane_field[1], lane_field[2], lane_field[3], address, straddle, low_g));
          end
        end
        n_requests = int'(field[6]);
        if (n_requests != sectors.size()) begin
          fail($sformatf("vectors: case %0d has %0d requests, bench %0d", n, n_requests, sectors.size()));
        end
        for (int r = 0; r < n_requests; r++) begin
          void'($fscanf(fd, "%h", lane_field[0]));
          void'($fscanf(fd, "%h", lane_field[1]));
          if (r < sectors.size() && (lane_field[0][7:0] != 8'(int'(field[0]) + r) ||
              lane_field[1][39:0] != sectors[r])) begin
            fail($sformatf("vectors: case %0d request %0d model %h %h, bench %h %h", n, r, lane_field[0],
                           lane_field[1], 8'(int'(field[0]) + r), sectors[r]));
          end
        end
      end
      $fclose(fd);
    end

    fd = $fopen("tests/cases/waves.txt", "r");
    n_lanes = 0;
    if (fd == 0) begin
      fail("vectors: tests/cases/waves.txt not readable");
    end
    else begin
      void'($fscanf(fd, "%h", value));
      vector_waves = int'(value);
      for (int n = 0; n < vector_waves; n++) begin
        for (int f = 0; f < 7; f++) begin
          void'($fscanf(fd, "%h", field[f]));
        end
        vector_command[n] = make_command(15, int'(field[1]), field[2][44:0], field[3][15:0], field[4][11:0],
                                         field[5][31:0]);
        vector_format[n] = field[0][6:0];
        for (int lane = 0; lane < lanes; lane++) begin
          void'($fscanf(fd, "%h", value));
          vector_command[n].index[lane] = value[31:0];
        end
        fmt = field[0][6:0];
        for (int lane = 0; lane < lanes; lane++) begin
          void'($fscanf(fd, "%h", value));
          for (int comp = 0; comp < 4; comp++) begin
            void'($fscanf(fd, "%h", lane_field[comp]));
          end
          if (value[0] != (format_valid(fmt) && field[5][lane])) begin
            fail($sformatf("vectors: wave %0d lane %0d activity differs", n, lane));
            continue;
          end
          if (value[0] == 0) begin
            continue;
          end
          address = lane_address(field[2][44:0], vector_command[n].index[lane], field[3][15:0], field[4][11:0]);
          element = element_at(address, element_size(fmt[3:0]));
          for (int comp = 0; comp < int'(field[1]); comp++) begin
            if (convert(fmt, element, comp) !== lane_field[comp][31:0]) begin
              fail($sformatf("vectors: wave %0d lane %0d comp %0d model %h, bench %h", n, lane, comp,
                             lane_field[comp], convert(fmt, element, comp)));
            end
          end
          n_lanes++;
        end
      end
      $fclose(fd);
    end
    note($sformatf("reference vectors agree: %0d conversions, %0d sectors, %0d coalescing cases, %0d waves with %0d lanes",
                   n_unpack, n_sectors, cases, vector_waves, n_lanes));
  endtask

  // runs

  task automatic test_workload();
    int first;
    int last;
    int cycles;
    int waves;
    program_format(1, 7'h49);
    l1_mode = 0;
    l1_latency = 48;
    l1_ready_percent = 100;
    waves = 40;
    for (int w = 0; w < waves; w++) begin
      cmd_queue.push_back(make_command(1, 4, 45'h0100_0000 + 45'(512 * w), 16, 0, 32'hFFFF_FFFF));
    end
    drain("workload");
    first = last_beat_edges[9];
    last = last_beat_edges[waves - 1];
    cycles = (last - first + (waves - 11)) / (waves - 10);
    note($sformatf("%0d waves of RGBA32 at stride 16, L1 round trip 48: last beats %0d to %0d over waves 10 to %0d",
                   waves, first, last, waves - 1));
    note($sformatf("headers accepted from edge %0d to %0d", header_edges[0], header_edges[waves - 1]));
    note($sformatf("longest return to last component: %s; %0d lanes later than t + 11", latency_worst,
                   latency_late));
    $display("FIGURE wave_cycles %0d", cycles);
    $display("FIGURE stream_latency %0d", latency_max);
    if (cycles > 16) begin
      fail($sformatf("steady state takes %0d cycles a wave, more than 16", cycles));
    end
    // the contended bound of the specification's latency section, 11 holds only without contention
    if (latency_max > STREAM_LATENCY) begin
      fail($sformatf("a return completed its last component %0d edges after it was sampled, more than %0d",
                     latency_max, STREAM_LATENCY));
    end
    check_counters("end of workload");
  endtask

  // The stream's phase is set by a one-lane wave ahead of it whose return is held back. Delaying the
  // stream's own first return does not work, because the returns queue behind it and the whole stream moves.
  task automatic phase_stream(int delay, output int worst);
    int waves;
    waves = 40;
    steady_from = waves_accepted + 10;
    steady_max = 0;
    steady_worst = "";
    latency_max = 0;
    prime_tag = alloc_next % records;
    prime_delay = delay;
    cmd_queue.push_back(make_command(1, 4, 45'h0080_0000, 16, 0, 32'h1));
    for (int w = 0; w < waves; w++) begin
      cmd_queue.push_back(make_command(1, 4, 45'h0100_0000 + 45'(512 * w), 16, 0, 32'hFFFF_FFFF));
    end
    drain($sformatf("phase with delay %0d", delay));
    worst = steady_max;
    note($sformatf("one-lane wave returned %0d late, then %0d waves: longest %0d from wave 10 (%s), %0d over all waves",
                   delay, waves, steady_max, steady_worst, latency_max));
    if (steady_max > STREAM_LATENCY) begin
      fail($sformatf("return delay %0d: a stream return completed its last component %0d edges after it, more than %0d",
                     delay, steady_max, STREAM_LATENCY));
    end
  endtask

  task automatic test_phases();
    // these delays give the phases whose worst latency is 12, 13, 14 and 15
    int delays [4] = '{1, 15, 14, 0};
    int worst;
    int phase_worst;
    program_format(1, 7'h49);
    l1_mode = 0;
    l1_latency = 48;
    l1_ready_percent = 100;
    phase_worst = 0;
    foreach (delays[i]) begin
      phase_stream(delays[i], worst);
      if (worst > phase_worst) begin
        phase_worst = worst;
      end
    end
    prime_tag = -1;
    steady_from = NEVER;
    $display("FIGURE phase_latency %0d", phase_worst);
    check_counters("end of phases");
  endtask

  task automatic release_return(int g);
    for (int i = 0; i < pending_g.size(); i++) begin
      if (pending_g[i] == g) begin
        pending_due[i] = 0;
      end
    end
  endtask

  task automatic wait_returned(int g);
    int start;
    start = edge_count;
    while (!entry_returned[g % 1024] && edge_count - start < 200) begin
      @(posedge clk);
    end
  endtask

  function automatic bit is_pending(int g);
    for (int i = 0; i < pending_g.size(); i++) begin
      if (pending_g[i] == g) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // returns in the given order, one a cycle, each as soon as it has been requested
  task automatic release_in_order(int order [$]);
    int due;
    int start;
    due = edge_count + 1;
    for (int n = 0; n < order.size(); n++) begin
      start = edge_count;
      while (!is_pending(order[n]) && edge_count - start < 2000) begin
        @(posedge clk);
      end
      if (!is_pending(order[n])) begin
        fail($sformatf("allocation %0d was never requested, so it cannot be returned in order", order[n]));
        return;
      end
      if (due < edge_count + 1) begin
        due = edge_count + 1;
      end
      for (int i = 0; i < pending_g.size(); i++) begin
        if (pending_g[i] == order[n]) begin
          pending_due[i] = due;
        end
      end
      due++;
    end
  endtask

  task automatic release_all();
    for (int i = 0; i < pending_g.size(); i++) begin
      pending_due[i] = edge_count + 1;
    end
  endtask

  task automatic inject(int g, logic [7:0] tag, int due);
    inject_g.push_back(g);
    inject_tag.push_back(tag);
    inject_due.push_back(due);
  endtask

  task automatic wait_requests();
    int start;
    start = edge_count;
    while ((cmd_queue.size() > 0 || request_next < alloc_next) && edge_count - start < 4000) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_waves_done();
    int start;
    start = edge_count;
    while ((cmd_queue.size() > 0 || waves_in_flight() > 0) && edge_count - start < 4000 && !finished) begin
      @(posedge clk);
    end
    if (waves_in_flight() > 0) begin
      fail($sformatf("%0d waves still in flight after 4000 cycles", waves_in_flight()));
      report_waves();
      abort_run = 1;
    end
  endtask

  // lanes in ascending order, each in its own sector, with their returns let go at once
  task automatic pad_allocations(int count);
    int n;
    while (count > 0) begin
      n = (count > 32) ? 32 : count;
      cmd_queue.push_back(make_command(3, 1, random_base() & ~45'h1F, 32, 0,
                                       (n == 32) ? 32'hFFFF_FFFF : ((32'd1 << n) - 1)));
      count -= n;
      wait_requests();
      release_all();
      wait_waves_done();
    end
  endtask

  task automatic pad_to_entry(int entry);
    pad_allocations(((entry - alloc_next) % 64 + 64) % 64);
  endtask

  // one wave whose returns are released one at a time with the block otherwise idle
  task automatic latency_case(command_t c, bit reverse);
    int first_g;
    int slot;
    int start;
    int n;
    first_g = alloc_next;
    slot = waves_accepted % 64;
    cmd_queue.push_back(c);
    wait_commands_sent();
    start = edge_count;
    while ((request_next < alloc_next || cmd_queue.size() > 0) && edge_count - start < 300) begin
      @(posedge clk);
    end
    wait_edges(12);
    n = alloc_next - first_g;
    for (int k = 0; k < n; k++) begin
      release_return(reverse ? alloc_next - 1 - k : first_g + k);
      wait_returned(reverse ? alloc_next - 1 - k : first_g + k);
      wait_edges(14);
    end
    start = edge_count;
    while (wave_live[slot] && edge_count - start < 300) begin
      @(posedge clk);
    end
    wait_edges(4);
  endtask

  // the two halves of one straddled element at consecutive edges, so that the second takes the first
  // from the park write register
  task automatic bypass_case(command_t c, bit high_first);
    int first_g;
    int slot;
    int start;
    int order [$];
    first_g = alloc_next;
    slot = waves_accepted % 64;
    cmd_queue.push_back(c);
    wait_requests();
    wait_edges(12);
    order.push_back(high_first ? first_g + 1 : first_g);
    order.push_back(high_first ? first_g : first_g + 1);
    release_in_order(order);
    start = edge_count;
    while (wave_live[slot] && edge_count - start < 300) begin
      @(posedge clk);
    end
    wait_edges(4);
  endtask

  task automatic test_latency();
    logic [6:0] formats [8];
    command_t c;
    int size;
    formats = '{7'h00, 7'h12, 7'h44, 7'h29, 7'h1A, 7'h4B, 7'h35, 7'h48};
    for (int i = 0; i < 8; i++) begin
      program_format(i, formats[i]);
    end
    program_format(8, 7'h0E);
    l1_mode = 3;
    exact_latency = 1;
    for (int i = 0; i < 8; i++) begin
      size = element_size(formats[i][3:0]);
      for (int count = 1; count <= 4; count++) begin
        // every active lane in one sector
        c = make_command(i, count, random_base() & ~45'h1F, 16'(size), 0,
                         (size >= 32) ? 32'h1 : ((64'd1 << (32 / size)) - 1));
        latency_case(c, 0);
        // all lanes on one element
        c = make_command(i, count, random_base() & ~45'h1F, 0, 0, 32'hFFFF_FFFF);
        latency_case(c, 0);
        // one straddled element, halves in either order
        c = make_command(i, count, random_base() | 45'h1F, 0, 0, 32'h0000_0100);
        latency_case(c, count[0]);
      end
    end
    for (int lane = 0; lane < lanes; lane++) begin
      bypass_case(make_command(3, 4, random_base() | 45'h1F, 0, 0, 32'd1 << lane), lane[0]);
      bypass_case(make_command(3, 4, random_base() | 45'h1F, 0, 0, 32'd1 << lane), !lane[0]);
    end
    note("halves of a straddled RGBA32 element at consecutive edges in both orders, in every lane");
    exact_latency = 0;
    latency_case(make_command(0, 2, random_base(), 1, 0, 0), 0);
    latency_case(make_command(8, 3, random_base(), 1, 0, 32'hFFFF_FFFF), 0);
    $display("FIGURE sector_latency %0d", latency_max);
    if (latency_max > 11) begin
      fail($sformatf("sector latency %0d edges, more than 11", latency_max));
    end
    drain("latency");
    check_counters("end of latency");
  endtask

  // every valid format in every lane with the edge values of its component widths; the four-component
  // layouts give each lane every edge value, the others two waves each
  task automatic edge_waves();
    int codes [$];
    int batch;
    int code;
    int layout;
    int comps;
    int longest;
    int waves;
    int size;
    int serial;
    bit present;
    int lsb;
    int width;
    logic [44:0] base;
    logic [127:0] element;
    logic [31:0] value;
    command_t c;
    for (int v = 0; v < 128; v++) begin
      if (format_valid(7'(v))) begin
        codes.push_back(v);
      end
    end
    serial = 0;
    for (int first = 0; first < codes.size(); first += 16) begin
      wait_commands_sent();
      batch = (codes.size() - first < 16) ? codes.size() - first : 16;
      for (int i = 0; i < batch; i++) begin
        program_format(i, 7'(codes[first + i]));
      end
      for (int i = 0; i < batch; i++) begin
        code = codes[first + i];
        layout = code % 16;
        size = element_size(4'(layout));
        comps = 0;
        longest = 0;
        for (int comp = 0; comp < 4; comp++) begin
          component_field(4'(layout), comp, present, lsb, width);
          if (present) begin
            comps++;
            if (edge_values(width) > longest) begin
              longest = edge_values(width);
            end
          end
        end
        waves = (comps == 4 || layout == 11) ? (longest + comps - 1) / comps : 2;
        for (int w = 0; w < waves; w++) begin
          base = 45'h0A00_0000_0000 + 45'(serial) * 45'h1000;
          serial++;
          for (int lane = 0; lane < lanes; lane++) begin
            element = 0;
            for (int comp = 0; comp < comps; comp++) begin
              component_field(4'(layout), comp, present, lsb, width);
              value = edge_value(width, w * comps + comp + lane);
              element = element | (128'(value) << lsb);
            end
            plant_element(base + 45'(lane * size), size, element);
          end
          c = make_command(i, 4, base, 16'(size), 0, 32'hFFFF_FFFF);
          cmd_queue.push_back(c);
        end
      end
    end
    note($sformatf("edge values of every component width in every lane: %0d waves over %0d valid formats", serial,
                   codes.size()));
  endtask

  task automatic test_formats();
    l1_mode = 1;
    l1_latency_min = 2;
    l1_latency_max = 40;
    l1_ready_percent = 80;
    l1_early_percent = 25;
    cmd_gap_percent = 10;
    for (int n = 0; n < vector_waves; n++) begin
      wait_commands_sent();
      program_format(15, vector_format[n]);
      cmd_queue.push_back(vector_command[n]);
    end
    for (int number = 0; number < 8; number++) begin
      wait_commands_sent();
      for (int layout = 0; layout < 16; layout++) begin
        program_format(layout, {3'(number), 4'(layout)});
      end
      for (int layout = 0; layout < 16; layout++) begin
        for (int count = 1; count <= 4; count++) begin
          cmd_queue.push_back(random_command($urandom_range(9), layout, count));
        end
      end
    end
    edge_waves();
    drain("formats");
    l1_early_percent = 0;
    note($sformatf("%0d returns at the first edge after their request reached l1_req_data: %0d at its acceptance, %0d before it",
                   stat_early_accepted + stat_early_held, stat_early_accepted, stat_early_held));
    if (stat_early_accepted == 0 || stat_early_held == 0) begin
      fail("first-edge returns must come both at and before the acceptance of their requests");
    end
    check_counters("end of formats");
  endtask

  task automatic straddle_waves(int n);
    for (int w = 0; w < n; w++) begin
      cmd_queue.push_back(make_command(2, 4, (random_base() & ~45'h1F) + 24, 64, 0, 32'hFFFF_FFFF));
    end
  endtask

  // two back-to-back waves of 64 entries from entry 0, every lane straddling; the park slot at entry 0
  // must not be given to the second wave while entry 1 still misses
  task automatic park_pair_case(bit successor_first);
    int first_g;
    int g;
    int order [$];
    pad_to_entry(0);
    first_g = alloc_next;
    straddle_waves(2);
    for (int w = 0; w < 2; w++) begin
      g = first_g + 64 * w;
      order.push_back(successor_first ? g + 1 : g);
      for (int parity = 0; parity < 2; parity++) begin
        for (int e = 2 + (successor_first ? 1 - parity : parity); e < (successor_first ? 62 : 63); e += 2) begin
          order.push_back(g + e);
        end
      end
      // entry 62 is closed by the allocation of entry 63, which waits for entry 0 to retire; entry 63
      // is closed only with the next wave's first allocation, which waits for entry 1, so entry 1
      // goes back before entry 63 in the first wave
      if (successor_first) begin
        order.push_back(g);
        order.push_back(g + 62);
        order.push_back(g + 63);
      end
      else begin
        order.push_back(w == 0 ? g + 1 : g + 63);
        order.push_back(w == 0 ? g + 63 : g + 1);
      end
    end
    release_in_order(order);
    wait_waves_done();
    g = first_g + 64;
    if (entry_accept_edge[g % 1024] <= entry_return_edge[(g - 63) % 1024]) begin
      fail($sformatf("allocation %0d (entry 0, wrap %0d) requested at edge %0d, before allocation %0d returned at edge %0d",
                     g, (g / 64) % 4, entry_accept_edge[g % 1024], g - 63, entry_return_edge[(g - 63) % 1024]));
    end
  endtask

  // a target wave in one slot, with the slots below it held by one-lane waves; at stride 32 every lane
  // straddles and lane L has entries E + L and E + L + 1, returned in one of four orders
  task automatic slot_straddle_round(int slot, int first_entry, int order_kind);
    int first_g;
    int order [$];
    pad_to_entry(first_entry - slot);
    for (int s = 0; s < slot; s++) begin
      cmd_queue.push_back(make_command(3, 1, random_base() & ~45'h1F, 32, 0, 32'd1 << $urandom_range(31)));
    end
    cmd_queue.push_back(make_command(2, 4, (random_base() & ~45'h1F) + 24, 32, 0, 32'hFFFF_FFFF));
    wait_requests();
    first_g = alloc_next - 33;
    for (int s = 0; s < slot; s++) begin
      order.push_back(first_g - slot + s);
    end
    case (order_kind)
      0, 1: begin
        for (int parity = 0; parity < 2; parity++) begin
          for (int e = (parity + order_kind) % 2; e <= 32; e += 2) begin
            order.push_back(first_g + e);
          end
        end
      end
      2: begin
        for (int e = 0; e <= 32; e++) begin
          order.push_back(first_g + e);
        end
      end
      default: begin
        for (int e = 32; e >= 0; e--) begin
          order.push_back(first_g + e);
        end
      end
    endcase
    release_in_order(order);
    wait_waves_done();
  endtask

  task automatic test_straddle();
    int shifts [8];
    program_format(2, 7'h29);
    program_format(3, 7'h06);
    l1_ready_percent = 100;
    l1_mode = 2;
    l1_low_latency = 6;
    l1_high_latency = 140;
    straddle_waves(6);
    drain("low halves fast");
    note("low halves at 6 cycles, high halves at 140, six waves of 64 entries");
    l1_low_latency = 140;
    l1_high_latency = 6;
    straddle_waves(6);
    drain("high halves fast");
    note("high halves at 6 cycles, low halves at 140");
    l1_mode = 4;
    l1_latency = 20;
    for (int gap = 1; gap <= 3; gap++) begin
      for (int first = 0; first < 2; first++) begin
        l1_pair_gap = gap;
        l1_pair_low_first = first[0];
        l1_pair_next = 0;
        straddle_waves(gap == 1 ? 3 : 1);
        drain($sformatf("halves %0d cycles apart", gap));
      end
    end
    note("halves in consecutive cycles in both orders, and two and three cycles apart");
    l1_mode = 1;
    l1_latency_min = 1;
    l1_latency_max = 90;
    l1_ready_percent = 70;
    straddle_waves(4);
    drain("random order");

    l1_mode = 3;
    l1_ready_percent = 100;
    park_pair_case(0);
    note("park reuse over the wrap: entry 0 first, then the other even entries, entry 1 last but for entry 63");
    park_pair_case(1);
    note("park successor first: entry 1 first, entry 0 last but for entries 62 and 63, which wait for it");
    drain("park cases");

    // entry offsets that flip every bit of every lane's entry
    shifts = '{0, 1, 2, 4, 8, 16, 32, 48};
    for (int slot = 0; slot < 8; slot++) begin
      for (int r = 0; r < 8; r++) begin
        slot_straddle_round(slot, shifts[r], r % 4);
      end
    end
    note("every lane straddling in each of the eight slots, eight rounds a slot, halves far apart and at consecutive edges in both orders");
    drain("straddles in every slot");
    check_counters("end of straddle");
    for (int first = 0; first < 2; first++) begin
      note($sformatf("%s half first: %0d lanes with halves 1 cycle apart, %0d 2 apart, %0d 3 apart, %0d further",
                     first ? "low" : "high", half_gaps[first][0], half_gaps[first][1], half_gaps[first][2],
                     half_gaps[first][3]));
      for (int k = 0; k < 3; k++) begin
        if (half_gaps[first][k] == 0) begin
          fail($sformatf("no straddled lane had its halves %0d cycles apart with the %s half first", k + 1,
                         first ? "low" : "high"));
        end
      end
    end
  endtask

  // duplicates at the next edge and later, the three other wraps of an outstanding and of a returned
  // entry, and tags of entries behind a request that l1_req_ready holds
  task automatic stale_and_duplicate();
    int first_g;
    int due;
    int dropped;
    int ready_at;
    dropped = count_dropped;
    cmd_queue.push_back(make_command(0, 4, random_base() & ~45'h1F, 32, 0, 32'h0000_00FF));
    wait_requests();
    first_g = alloc_next - 8;
    due = edge_count + 4;
    for (int i = 0; i < pending_g.size(); i++) begin
      if (pending_g[i] == first_g) begin
        pending_due[i] = due;
      end
    end
    inject(first_g, 8'(first_g), due + 1);
    inject(first_g, 8'(first_g), due + 6);
    for (int k = 1; k < 4; k++) begin
      inject(first_g + 1, 8'(first_g + 1 + 64 * k), due + 2 + k);
      inject(first_g, 8'(first_g + 64 * k), due + 7 + k);
    end
    wait_edges(30);
    ready_at = edge_count + 60;
    l1_ready_low_until = ready_at;
    cmd_queue.push_back(make_command(0, 4, random_base() & ~45'h1F, 32, 0, 32'h0000_00FF));
    wait_commands_sent();
    wait_edges(4);
    inject(request_next + 1, 8'(request_next + 1), edge_count + 2);
    inject(alloc_next - 1, 8'(alloc_next - 1), edge_count + 3);
    while (edge_count < ready_at) begin
      @(posedge clk);
    end
    wait_requests();
    release_all();
    drain("stale and duplicate tags");
    if (count_dropped - dropped != 10) begin
      fail($sformatf("%0d returns dropped by the bench's count in the directed case, expected 10", count_dropped - dropped));
    end
  endtask

  task automatic test_stress();
    for (int i = 0; i < 14; i++) begin
      program_format(i, random_valid_format());
    end
    program_format(14, 7'h0D);
    program_format(15, 7'h66);
    l1_mode = 1;
    l1_latency_min = 1;
    l1_latency_max = 100;
    l1_ready_percent = 70;
    l1_stall_permille = 2;
    l1_stall_length = 150;
    l1_inject_percent = 5;
    cmd_gap_percent = 5;
    for (int w = 0; w < 120; w++) begin
      cmd_queue.push_back(random_command($urandom_range(9), $urandom_range(15), $urandom_range(4, 1)));
    end
    drain("random traffic", 40000);
    note("random traffic: all address kinds, random latency, ready stalls, 5% duplicate and stale returns");
    check_counters("after random traffic");

    l1_mode = 0;
    l1_latency = 250;
    l1_stall_permille = 0;
    l1_ready_percent = 100;
    l1_inject_percent = 0;
    cmd_gap_percent = 0;
    for (int w = 0; w < 3; w++) begin
      cmd_queue.push_back(random_command(4, $urandom_range(13), 4));
    end
    for (int w = 0; w < 9; w++) begin
      cmd_queue.push_back(random_command(7, $urandom_range(13), 4));
    end
    drain("full tracker");
    note("returns held for 250 cycles: tracker and wave slots full");

    l1_mode = 1;
    l1_latency_min = 1;
    l1_latency_max = 60;
    l1_ready_percent = 90;
    l1_inject_percent = 25;
    for (int w = 0; w < 40; w++) begin
      cmd_queue.push_back(random_command($urandom_range(9), $urandom_range(15), $urandom_range(4, 1)));
      if (w % 10 == 5) begin
        l1_ready_low_until = edge_count + 400;
      end
    end
    drain("ready held low", 40000);
    note("l1_req_ready held low for 400 cycles three times, 25% duplicate and stale returns");
    check_counters("after ready held low");

    l1_mode = 3;
    l1_inject_percent = 0;
    l1_ready_percent = 100;
    cmd_gap_percent = 0;
    stale_and_duplicate();
    note("duplicates at the next edge and 5 later, three other wraps of an outstanding and a returned entry, two tags behind a held request");
    check_counters("end of stress");
    if (stat_outstanding != 63) begin
      fail($sformatf("the tracker never held 63 outstanding entries (most %0d)", stat_outstanding));
    end
    if (stat_in_flight != 8) begin
      fail($sformatf("eight waves were never in flight (most %0d)", stat_in_flight));
    end
  endtask

  // eight waves of one sector each fill the slots in order; the first `younger` of them then finish and
  // are replaced by waiting headers of another format, so that the low slots hold the youngest waves
  task automatic fill_slots(int younger, output int slot_g [8]);
    int order [$];
    for (int s = 0; s < 8; s++) begin
      cmd_queue.push_back(make_command(0, 4, random_base() & ~45'h1F, 0, 0, 32'hFFFF_FFFF));
    end
    wait_requests();
    for (int s = 0; s < 8; s++) begin
      slot_g[s] = alloc_next - 8 + s;
    end
    if (younger > 0) begin
      for (int s = 0; s < younger; s++) begin
        cmd_queue.push_back(make_command(1, 4, random_base() & ~45'h1F, 0, 0, 32'hFFFF_FFFF));
      end
      for (int s = 0; s < younger; s++) begin
        order.push_back(slot_g[s]);
      end
      release_in_order(order);
      wait_requests();
      for (int s = 0; s < younger; s++) begin
        slot_g[s] = alloc_next - younger + s;
      end
    end
  endtask

  // every slot's return at consecutive edges, so that groups contend; with the oldest slot first and
  // the younger ones next, or with the slots from both ends
  task automatic age_round(int younger, int order_kind);
    int slot_g [8];
    int order [$];
    fill_slots(younger, slot_g);
    if (order_kind == 0) begin
      order.push_back(slot_g[younger % 8]);
      for (int s = 0; s < younger; s++) begin
        order.push_back(slot_g[s]);
      end
      for (int s = 7; s > younger; s--) begin
        order.push_back(slot_g[s]);
      end
    end
    else begin
      for (int s = 0; s < 4; s++) begin
        order.push_back(slot_g[s]);
        order.push_back(slot_g[7 - s]);
      end
    end
    release_in_order(order);
    wait_waves_done();
  endtask

  // a waiting header takes the slot at once after the slot's last beat, with another format
  task automatic slot_reuse_round(int slot, inout int gap_min, inout int gap_max);
    int slot_g [8];
    int order [$];
    int number;
    int accepted;
    int last_edge;
    int start;
    fill_slots(0, slot_g);
    number = waves_accepted - 8 + slot;
    accepted = waves_accepted;
    cmd_queue.push_back(make_command(1, 4, random_base() & ~45'h1F, 0, 0, 32'hFFFF_FFFF));
    wait_edges(12);
    order.push_back(slot_g[slot]);
    release_in_order(order);
    start = edge_count;
    while (wave_live[number % 64] && edge_count - start < 200) begin
      @(posedge clk);
    end
    last_edge = last_beat_edges[$];
    while (waves_accepted == accepted && edge_count - start < 200) begin
      @(posedge clk);
    end
    if (header_edges[$] - last_edge < gap_min) begin
      gap_min = header_edges[$] - last_edge;
    end
    if (header_edges[$] - last_edge > gap_max) begin
      gap_max = header_edges[$] - last_edge;
    end
    wait_requests();
    release_all();
    wait_waves_done();
  endtask

  // wave A's straddled lane has its low half back; wave B, accepted later, returns its two lanes at t
  // and t + 1 and A's high half follows at t + 2, so A's group must come between B's two groups
  task automatic older_wave_group(bit a_above, int a_lane, int b_first, int b_second);
    int hold_g;
    int a_g;
    int b_g;
    int a_number;
    int b_number;
    int b_expected;
    int order [$];
    if (a_above) begin
      cmd_queue.push_back(make_command(3, 1, random_base() & ~45'h1F, 32, 0, 32'h1));
      wait_requests();
      hold_g = alloc_next - 1;
    end
    a_number = waves_accepted;
    cmd_queue.push_back(make_command(2, 4, (random_base() & ~45'h1F) + 24, 0, 0, 32'd1 << a_lane));
    wait_requests();
    a_g = alloc_next - 2;
    order.push_back(a_g);
    if (a_above) begin
      order.push_back(hold_g);
    end
    release_in_order(order);
    wait_edges(30);
    b_number = waves_accepted;
    cmd_queue.push_back(make_command(2, 4, random_base() & ~45'h1F, 32, 0, (32'd1 << b_first) | (32'd1 << b_second)));
    wait_requests();
    b_g = alloc_next - 2;
    wait_edges(12);
    order.delete();
    order.push_back(b_g);
    order.push_back(b_g + 1);
    order.push_back(a_g + 1);
    release_in_order(order);
    wait_waves_done();
    if (lane_last_edge[a_number % 64][a_lane] >= lane_last_edge[b_number % 64][b_second]) begin
      fail($sformatf("older wave %0d's group ended at edge %0d, after the younger wave's second lane at %0d",
                     a_number, lane_last_edge[a_number % 64][a_lane], lane_last_edge[b_number % 64][b_second]));
    end
    // b's second lane returns one edge after its first and waits for two groups of four beats
    b_expected = WRITEBACK_LATENCY - 1 + 2 * 4 + 3;
    if (lane_last_edge[b_number % 64][b_second] != lane_done[b_number % 64][b_second] + b_expected) begin
      fail($sformatf("younger wave's second lane: return at edge %0d, last component at %0d, expected t + %0d",
                     lane_done[b_number % 64][b_second], lane_last_edge[b_number % 64][b_second], b_expected));
    end
  endtask

  task automatic test_slots();
    int gap_min;
    int gap_max;
    program_format(0, 7'h02);
    program_format(1, 7'h11);
    program_format(2, 7'h49);
    program_format(3, 7'h06);
    l1_mode = 3;
    l1_ready_percent = 100;
    for (int younger = 0; younger < 8; younger++) begin
      age_round(younger, 0);
      age_round(younger, 1);
    end
    note("slots 0 to k - 1 refilled with younger waves for k = 0 to 7, every slot's return at consecutive edges in two orders");
    gap_min = NEVER;
    gap_max = 0;
    for (int slot = 0; slot < 8; slot++) begin
      slot_reuse_round(slot, gap_min, gap_max);
    end
    note($sformatf("each slot reused by a waiting header of another format %0d to %0d edges after its last beat",
                   gap_min, gap_max));
    older_wave_group(0, 28, 5, 17);
    older_wave_group(1, 3, 9, 30);
    note("older wave's group between a younger wave's two lanes, with the older wave in the lower and in the higher slot");
    drain("slots");
    check_counters("end of slots");
  endtask

  task automatic test_core_reset();
    logic [6:0] values [16];
    values = '{7'h00, 7'h11, 7'h22, 7'h33, 7'h44, 7'h05, 7'h16, 7'h27, 7'h38, 7'h49, 7'h0A, 7'h4B, 7'h1A,
               7'h2A, 7'h0E, 7'h57};
    for (int i = 0; i < 16; i++) begin
      program_format(i, values[i]);
    end
    l1_mode = 1;
    l1_latency_min = 1;
    l1_latency_max = 60;
    l1_ready_percent = 80;
    l1_inject_percent = 5;
    traffic_kinds = 10;
    traffic_on = 1;
    fork
      traffic();
    join_none
    for (int round = 0; round < 3; round++) begin
      wait_edges(500 + 97 * round);
      reset_garbage = (round == 1);
      note($sformatf("core reset %0d of 8 cycles at edge %0d with %0d waves and %0d returns in flight", round,
                     edge_count, waves_in_flight(), pending_g.size()));
      core_reset(8);
      wait_edges(20);
      if (first_accept_edge < 0) begin
        fail("no command beat accepted within 10 cycles after the core reset");
      end
      else begin
        note($sformatf("first beat after the reset accepted at r + %0d", first_accept_edge - reset_r));
      end
      reset_garbage = 0;
      wait_core_ready();
      check_table($sformatf("after core reset %0d", round));
    end
    traffic_on = 0;
    wait_commands_sent();
    for (int i = 0; i < 16; i++) begin
      cmd_queue.push_back(random_command($urandom_range(7), i, $urandom_range(4, 1)));
    end
    drain("core reset");
    note("waves loaded with each of the 16 kept formats");
    check_counters("end of core reset");
  endtask

  task automatic test_apb_reset();
    logic [31:0] rdata;
    bit error;
    bit first_error;
    int length;
    int i;
    int j;
    int m;
    logic [6:0] first_value;
    for (int k = 0; k < 16; k++) begin
      program_format(k, random_valid_format());
    end
    l1_mode = 1;
    l1_latency_min = 1;
    l1_latency_max = 60;
    l1_ready_percent = 80;
    traffic_kinds = 8;
    traffic_on = 1;
    fork
      traffic();
    join_none
    wait_edges(300);
    apb_reset(12, 0, 0, 0, first_error);
    note($sformatf("APB reset of 12 pclk cycles in traffic: cmd_ready low at %0d edges", stat_cmd_low));
    apb_access(1, 12'h000, 32'h22, rdata, error);
    length = int'((apb_end_edge - apb_start_edge) * period_ns / PCLK_PERIOD) + 2;
    note($sformatf("a FMT write takes %0d clk cycles, about %0d pclk cycles", apb_end_edge - apb_start_edge,
                   length));
    for (int k = 0; k <= length; k++) begin
      i = k % 16;
      j = (k + 5) % 16;
      m = (k + 9) % 16;
      program_format(i, random_valid_format());
      program_format(j, random_valid_format());
      first_value = random_valid_format();
      cmd_hold_headers = 1;
      wait_edges(2);
      fork
        apb_access(1, 12'(4 * j), {25'h1ABCDE, random_valid_format()}, rdata, error);
        begin
          wait (apb_busy);
          repeat (k) @(posedge pclk);
          apb_reset(4, 1, 12'(4 * m), {25'b0, first_value}, first_error);
        end
      join
      if (first_error) begin
        fail($sformatf("the write to FMT[%0d] in the first pclk cycle after the APB reset ended with an error", m));
      end
      note($sformatf("APB reset %0d pclk cycles into a write to FMT[%0d]; write in the first cycle after it %s",
                     k, j, first_error ? "failed" : "passed"));
      if (k == 0 || k == length) begin
        check_table($sformatf("after APB reset %0d", k));
      end
      else begin
        apb_expect(12'(4 * i), 0, "FMT entry cleared by the APB reset");
        apb_expect(12'(4 * j), 0, "FMT entry written during the APB reset");
        apb_expect(12'(4 * m), {25'b0, fmt_table[m]}, "FMT written in the first cycle after the APB reset");
      end
      for (int n = 0; n < 3; n++) begin
        cmd_queue.push_back(random_command($urandom_range(7), n == 0 ? i : (n == 1 ? j : m), $urandom_range(4, 1)));
      end
    end
    traffic_on = 0;
    drain("APB reset");
    check_counters("end of APB reset");
    note($sformatf("cmd_ready checked low at %0d edges inside the APB resets", stat_cmd_low));
  endtask

  task automatic test_both_resets();
    logic [31:0] rdata;
    bit error;
    bit first_error;
    int length;
    logic [6:0] old_value;
    logic [6:0] new_value;
    for (int k = 0; k < 16; k++) begin
      program_format(k, random_valid_format());
    end
    l1_mode = 1;
    l1_latency_min = 1;
    l1_latency_max = 80;
    l1_ready_percent = 75;
    l1_inject_percent = 5;
    traffic_kinds = 10;
    traffic_on = 1;
    fork
      traffic();
    join_none
    wait_edges(700 + $urandom_range(300));
    note($sformatf("both resets at edge %0d with %0d waves and %0d returns in flight", edge_count,
                   waves_in_flight(), pending_g.size()));
    fork
      core_reset(8);
      apb_reset(4, 0, 0, 0, first_error);
    join
    wait_core_ready();
    check_table("after both resets");
    wait_edges(400);
    traffic_on = 0;
    l1_inject_percent = 0;
    drain("after both resets");
    check_counters("after both resets");

    apb_access(1, 12'h00C, 32'h0B, rdata, error);
    length = apb_end_edge - apb_start_edge + 3;
    note($sformatf("core reset swept over %0d clk cycles of a FMT write and of a FMT read", length));
    for (int k = 0; k <= length; k++) begin
      old_value = fmt_table[3];
      new_value = random_valid_format();
      fork
        apb_access(1, 12'h00C, {25'b0, new_value}, rdata, error);
        begin
          wait (apb_busy);
          repeat (k) @(posedge clk);
          core_reset(8);
        end
      join
      wait_core_ready();
      if (!error && fmt_table[3] != new_value) begin
        fail("bench: FMT[3] shadow not updated");
      end
      apb_expect(12'h00C, {25'b0, error ? old_value : new_value},
                 $sformatf("write swept by a core reset at cycle %0d (pslverr %b)", k, error));
      fork
        apb_access(0, 12'h00C, 0, rdata, error);
        begin
          wait (apb_busy);
          repeat (k) @(posedge clk);
          core_reset(8);
        end
      join
      if (!error && rdata !== {25'b0, fmt_table[3]}) begin
        fail($sformatf("read swept by a core reset at cycle %0d ended without error but returned %h, expected %h",
                       k, rdata, fmt_table[3]));
      end
      wait_core_ready();
    end
    // every access ends with an error while the core is held in reset
    old_value = fmt_table[3];
    fork
      core_reset(120);
      begin
        wait_edges(6);
        apb_access(1, 12'h00C, {25'b0, random_valid_format()}, rdata, error);
        if (!error) begin
          fail("a FMT write ended without an error while the core was in reset");
        end
        apb_access(0, 12'h00C, 0, rdata, error);
        if (!error) begin
          fail("a FMT read ended without an error while the core was in reset");
        end
        apb_access(0, 12'h040, 0, rdata, error);
        if (!error) begin
          fail("a WAVES read ended without an error while the core was in reset");
        end
      end
    join
    wait_core_ready();
    apb_expect(12'h00C, {25'b0, old_value}, "FMT[3] after a write refused during a core reset");
    note("three accesses during a 120-cycle core reset ended with errors and changed nothing");

    for (int w = 0; w < 20; w++) begin
      cmd_queue.push_back(random_command($urandom_range(9), 3, $urandom_range(4, 1)));
    end
    drain("after the sweep");
    check_counters("end of both resets");
  endtask

  task automatic test_apb();
    logic [31:0] rdata;
    logic [31:0] value;
    logic [11:0] unmapped [10];
    int races;
    for (int i = 0; i < 16; i++) begin
      value = $urandom;
      apb_write(12'(4 * i), value);
    end
    check_table("random FMT values");
    for (int i = 0; i < 16; i++) begin
      program_format(i, random_valid_format());
    end
    check_table("valid FMT values");
    check_counters("start of apb");

    l1_mode = 1;
    l1_latency_min = 1;
    l1_latency_max = 40;
    l1_ready_percent = 85;
    l1_inject_percent = 10;
    for (int w = 0; w < 24; w++) begin
      cmd_queue.push_back(random_command($urandom_range(9), $urandom_range(15), $urandom_range(4, 1)));
    end
    drain("traffic");
    check_counters("after traffic");
    for (int a = 12'h040; a <= 12'h050; a += 4) begin
      apb_write(12'(a), 32'hFFFF_FFFF, 1);
    end
    check_counters("after writes to the counters");

    unmapped = '{12'h054, 12'h058, 12'h07C, 12'h080, 12'h100, 12'h3FC, 12'h800, 12'hFFC, 12'h001, 12'h042};
    for (int i = 0; i < 10; i++) begin
      apb_read(unmapped[i], rdata, 1);
      if (rdata !== 0) begin
        fail($sformatf("read of unmapped %h with an error returned %h", unmapped[i], rdata));
      end
      apb_write(unmapped[i], 32'h7F, 1);
    end
    apb_write(12'h001, 32'h7F, 1);
    apb_write(12'h03E, 32'h7F, 1);
    apb_write(12'h005, 32'h7F, 1);
    check_table("after unmapped and misaligned accesses");
    check_counters("after unmapped accesses");

    // FMT writes racing headers of waves that use the entry
    races = stat_racing;
    for (int r = 0; r < 6; r++) begin
      program_format(7, {3'(r % 4), 4'h2});
      wait_edges(10);
      for (int w = 0; w < 30; w++) begin
        cmd_queue.push_back(make_command(7, 4, (random_base() & ~45'h1F), 4, 0, 32'h0000_00FF));
      end
      wait_edges(20 + 7 * r);
      program_format(7, {3'((r + 1) % 4), 4'h2}, 1);
      drain("racing FMT write");
    end
    races = stat_racing - races;
    note($sformatf("FMT[7] rewritten six times under a stream of headers that use it, %0d waves in the race window",
                   races));
    check_counters("end of apb");
  endtask

  initial begin
    rst_n = 0;
    presetn = 0;
    cmd_valid = 0;
    cmd_data = 0;
    l1_req_ready = 0;
    ret_valid = 0;
    ret_tag = 0;
    ret_data = 0;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;
    scan_en = 0;
    scan_in = 0;
    for (int i = 0; i < 16; i++) begin
      fmt_table[i] = 0;
      fmt_pending[i] = 0;
      fmt_commit_known[i] = 0;
    end

    // gate-level runs fill uninitialised bench variables, so every table starts cleared here
    reset_core_models();
    for (int s = 0; s < slots; s++) begin
      wave_racing[s] = 0;
      wave_number[s] = 0;
    end
    half_gaps = '{default: '{default: 0}};
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    begin
      int seed;
      if (!$value$plusargs("seed=%d", seed)) begin
        seed = 1;
      end
      void'($urandom(seed));
    end
    trace = $test$plusargs("trace");
    check_vectors();

    // power-up: both resets, presetn released first
    repeat (5) @(posedge pclk);
    #(DRIVE / 2.0);
    presetn = 1;
    wait_core_ready();
    apb_watch = 1;

    case (test_name)
      "workload": test_workload();
      "phases": test_phases();
      "latency": test_latency();
      "formats": test_formats();
      "straddle": test_straddle();
      "slots": test_slots();
      "stress": test_stress();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "both_resets": test_both_resets();
      "apb": test_apb();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    end_run();
  end

endmodule
