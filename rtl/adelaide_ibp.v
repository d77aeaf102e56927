module adelaide_ibp #(
  parameter TAPS = 2
) (
  input clk,
  input rst_n,
  input smp_valid,
  output smp_ready,
  input [63:0] smp_data,
  input smp_header,
  input smp_last,
  output snd_valid,
  input snd_ready,
  output [63:0] snd_data,
  output snd_last,
  input apb_pclk,
  input apb_presetn,
  input apb_psel,
  input apb_penable,
  input apb_pwrite,
  input [11:0] apb_paddr,
  input [31:0] apb_pwdata,
  output [31:0] apb_prdata,
  output apb_pready,
  output apb_pslverr,
  input test_mode,
  input scan_en,
  input [7:0] scan_in,
  output [7:0] scan_out
);

  // resets
  wire rst_core_n;
  wire table_stop;
  wire apb_rst_n;

  ibp_reset_sync #(
    .SYNC_ASSERT(1)
  ) u_core_reset (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .rst_sync_n(rst_core_n),
    .table_stop(table_stop)
  );

  ibp_reset_sync #(
    .SYNC_ASSERT(0)
  ) u_apb_reset (
    .clk(apb_pclk),
    .rst_n(apb_presetn),
    .test_mode(test_mode),
    .rst_sync_n(apb_rst_n),
    .table_stop()
  );

  // scan outputs, rewired when the chains are stitched
  assign scan_out = {8{test_mode}} & scan_in;

  // configuration and status
  wire core_run;
  wire [5:0] cfg_window;
  wire [15:0] cfg_threshold;
  wire [15:0] cfg_carrier;
  wire [17:0] cfg_time_origin;
  wire [15:0] cfg_time_scale;
  wire [31:0] cfg_phase_origin;
  wire [15:0] cfg_phase_scale;
  wire reg_run;
  wire [5:0] reg_window;
  wire [15:0] reg_threshold;
  wire [15:0] reg_carrier;
  wire [17:0] reg_time_origin;
  wire [15:0] reg_time_scale;
  wire [31:0] reg_phase_origin;
  wire [15:0] reg_phase_scale;
  wire status_running;
  wire status_idle;
  wire status_core_reset;
  wire frame_error_seen;
  wire header_error_seen;
  wire [15:0] segment_count;
  wire access_start;
  wire access_write;
  wire [9:0] access_addr;
  wire [31:0] access_wdata;
  wire access_done;
  wire access_error;
  wire [31:0] access_rdata;
  wire table_req;
  wire table_write;
  wire [9:0] table_addr;
  wire [31:0] table_wdata;
  wire table_done;
  wire [31:0] table_rdata;

  // ingest and descriptors
  wire ring_wr_en;
  wire [9:0] ring_wr_ptr;
  wire [31:0] ring_wr_upper;
  wire [31:0] ring_wr_lower;
  wire desc_push;
  wire [10:0] desc_base;
  wire [15:0] desc_delay;
  wire [15:0] desc_slope;
  wire [15:0] desc_time;
  wire desc_close;
  wire [9:0] desc_length;
  wire [10:0] ring_written;
  wire reader_full;
  wire unwrap_full;
  wire [10:0] ring_release;
  wire seg_open;
  wire sample_accepted;
  wire frame_error;
  wire header_error;

  // ring reads
  wire upper_even_rd_en;
  wire [8:0] upper_even_rd_addr;
  wire [31:0] upper_even_rd_data;
  wire upper_odd_rd_en;
  wire [8:0] upper_odd_rd_addr;
  wire [31:0] upper_odd_rd_data;
  wire lower_even_rd_en;
  wire [8:0] lower_even_rd_addr;
  wire [31:0] lower_even_rd_data;
  wire lower_odd_rd_en;
  wire [8:0] lower_odd_rd_addr;
  wire [31:0] lower_odd_rd_data;

  // reader to interpolator
  wire rd_valid;
  wire rd_first;
  wire rd_last;
  wire [4:0] rd_phase;
  wire [1:0] rd_shift;
  wire rd_pair;
  wire rd_pair_high;
  wire rd_prime;
  wire rd_prime_index;
  wire [1:0] rd_lower_zero;
  wire rd_lower_odd;
  wire rd_upper_odd;
  wire [31:0] rd_upper_even_data;
  wire [31:0] rd_upper_odd_data;
  wire [31:0] rd_lower_even_data;
  wire [31:0] rd_lower_odd_data;

  // pipeline beats
  wire advance;
  wire fe_valid;
  wire fe_first;
  wire fe_last;
  wire [11:0] fe_upper_i;
  wire [11:0] fe_upper_q;
  wire [11:0] fe_lower_i;
  wire [11:0] fe_lower_q;
  wire xm_valid;
  wire xm_first;
  wire xm_last;
  wire [15:0] xm_cross_i;
  wire [15:0] xm_cross_q;
  wire [15:0] xm_power_u;
  wire [15:0] xm_power_l;
  wire wn_valid;
  wire wn_first;
  wire wn_last;
  wire wn_full;
  wire [20:0] wn_sum_i;
  wire [20:0] wn_sum_q;
  wire [20:0] wn_sum_u;
  wire [20:0] wn_sum_l;
  wire cd_valid;
  wire cd_first;
  wire cd_last;
  wire [15:0] cd_phase;
  wire [22:0] cd_mag;
  wire cd_full;
  wire cd_nonzero;
  wire [15:0] cd_sum_u;
  wire [15:0] cd_sum_l;
  wire ch_valid;
  wire ch_first;
  wire ch_last;
  wire [15:0] ch_phase;
  wire ch_pass;
  wire uw_valid;
  wire uw_first;
  wire uw_last;
  wire uw_pass;
  wire [5:0] uw_jump;
  wire [31:0] uw_phase;
  wire [18:0] uw_time;
  wire ri_valid;
  wire ri_first;
  wire ri_last;
  wire ri_pass;
  wire [5:0] ri_jump;
  wire [23:0] ri_phase;
  wire ri_range;
  wire [4:0] ri_row;
  wire [4:0] ri_col;
  wire [7:0] ri_frac_row;
  wire [7:0] ri_frac_col;
  wire rt_valid;
  wire rt_first;
  wire rt_last;
  wire rt_pass;
  wire [5:0] rt_jump;
  wire [23:0] rt_phase;
  wire rt_range;
  wire [7:0] rt_frac_row;
  wire [7:0] rt_frac_col;
  wire [31:0] rt_t00;
  wire [31:0] rt_t01;
  wire [31:0] rt_t10;
  wire [31:0] rt_t11;
  wire bl_valid;
  wire bl_first;
  wire bl_last;
  wire bl_pass;
  wire [5:0] bl_jump;
  wire [23:0] bl_phase;
  wire bl_range;
  wire [15:0] bl_depth;
  wire [15:0] bl_across;
  wire sounding_sent;
  wire segment_sent;
  wire emit_empty;

  // west: ingest, rings and reader
  ibp_ingest u_ingest (
    .clk(clk),
    .rst_core_n(rst_core_n),
    .core_run(core_run),
    .smp_valid(smp_valid),
    .smp_ready(smp_ready),
    .smp_data(smp_data),
    .smp_header(smp_header),
    .smp_last(smp_last),
    .ring_wr_en(ring_wr_en),
    .ring_wr_ptr(ring_wr_ptr),
    .ring_wr_upper(ring_wr_upper),
    .ring_wr_lower(ring_wr_lower),
    .desc_push(desc_push),
    .desc_base(desc_base),
    .desc_delay(desc_delay),
    .desc_slope(desc_slope),
    .desc_time(desc_time),
    .desc_close(desc_close),
    .desc_length(desc_length),
    .ring_written(ring_written),
    .reader_full(reader_full),
    .unwrap_full(unwrap_full),
    .ring_release(ring_release),
    .seg_open(seg_open),
    .sample_accepted(sample_accepted),
    .frame_error(frame_error),
    .header_error(header_error)
  );

  // even samples in one macro of each pair, odd in the other
  wire even_wr_en = ring_wr_en & ~ring_wr_ptr[0];
  wire odd_wr_en = ring_wr_en & ring_wr_ptr[0];

  ibp_seg_buffer u_seg_upper_even (
    .clk(clk),
    .wr_en(even_wr_en),
    .wr_addr(ring_wr_ptr[9:1]),
    .wr_data(ring_wr_upper),
    .rd_en(upper_even_rd_en),
    .rd_addr(upper_even_rd_addr),
    .rd_data(upper_even_rd_data)
  );

  ibp_seg_buffer u_seg_upper_odd (
    .clk(clk),
    .wr_en(odd_wr_en),
    .wr_addr(ring_wr_ptr[9:1]),
    .wr_data(ring_wr_upper),
    .rd_en(upper_odd_rd_en),
    .rd_addr(upper_odd_rd_addr),
    .rd_data(upper_odd_rd_data)
  );

  ibp_seg_buffer u_seg_lower_even (
    .clk(clk),
    .wr_en(even_wr_en),
    .wr_addr(ring_wr_ptr[9:1]),
    .wr_data(ring_wr_lower),
    .rd_en(lower_even_rd_en),
    .rd_addr(lower_even_rd_addr),
    .rd_data(lower_even_rd_data)
  );

  ibp_seg_buffer u_seg_lower_odd (
    .clk(clk),
    .wr_en(odd_wr_en),
    .wr_addr(ring_wr_ptr[9:1]),
    .wr_data(ring_wr_lower),
    .rd_en(lower_odd_rd_en),
    .rd_addr(lower_odd_rd_addr),
    .rd_data(lower_odd_rd_data)
  );

  ibp_reader #(
    .TAPS(TAPS)
  ) u_reader (
    .clk(clk),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en),
    .advance(advance),
    .desc_push(desc_push),
    .desc_base(desc_base),
    .desc_delay(desc_delay),
    .desc_slope(desc_slope),
    .desc_close(desc_close),
    .desc_length(desc_length),
    .ring_written(ring_written),
    .reader_full(reader_full),
    .ring_release(ring_release),
    .upper_even_rd_en(upper_even_rd_en),
    .upper_even_rd_addr(upper_even_rd_addr),
    .upper_odd_rd_en(upper_odd_rd_en),
    .upper_odd_rd_addr(upper_odd_rd_addr),
    .lower_even_rd_en(lower_even_rd_en),
    .lower_even_rd_addr(lower_even_rd_addr),
    .lower_odd_rd_en(lower_odd_rd_en),
    .lower_odd_rd_addr(lower_odd_rd_addr),
    .upper_even_rd_data(upper_even_rd_data),
    .upper_odd_rd_data(upper_odd_rd_data),
    .lower_even_rd_data(lower_even_rd_data),
    .lower_odd_rd_data(lower_odd_rd_data),
    .rd_valid(rd_valid),
    .rd_first(rd_first),
    .rd_last(rd_last),
    .rd_phase(rd_phase),
    .rd_shift(rd_shift),
    .rd_pair(rd_pair),
    .rd_pair_high(rd_pair_high),
    .rd_prime(rd_prime),
    .rd_prime_index(rd_prime_index),
    .rd_lower_zero(rd_lower_zero),
    .rd_lower_odd(rd_lower_odd),
    .rd_upper_odd(rd_upper_odd),
    .rd_upper_even_data(rd_upper_even_data),
    .rd_upper_odd_data(rd_upper_odd_data),
    .rd_lower_even_data(rd_lower_even_data),
    .rd_lower_odd_data(rd_lower_odd_data)
  );

  ibp_interp #(
    .TAPS(TAPS)
  ) u_interp (
    .clk(clk),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en),
    .advance(advance),
    .rd_valid(rd_valid),
    .rd_first(rd_first),
    .rd_last(rd_last),
    .rd_phase(rd_phase),
    .rd_shift(rd_shift),
    .rd_pair(rd_pair),
    .rd_pair_high(rd_pair_high),
    .rd_prime(rd_prime),
    .rd_prime_index(rd_prime_index),
    .rd_lower_zero(rd_lower_zero),
    .rd_lower_odd(rd_lower_odd),
    .rd_upper_odd(rd_upper_odd),
    .rd_upper_even_data(rd_upper_even_data),
    .rd_upper_odd_data(rd_upper_odd_data),
    .rd_lower_even_data(rd_lower_even_data),
    .rd_lower_odd_data(rd_lower_odd_data),
    .fe_valid(fe_valid),
    .fe_first(fe_first),
    .fe_last(fe_last),
    .fe_upper_i(fe_upper_i),
    .fe_upper_q(fe_upper_q),
    .fe_lower_i(fe_lower_i),
    .fe_lower_q(fe_lower_q)
  );

  // middle: cross product to unwrapping
  ibp_xmul u_xmul (
    .clk(clk),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en),
    .advance(advance),
    .fe_valid(fe_valid),
    .fe_first(fe_first),
    .fe_last(fe_last),
    .fe_upper_i(fe_upper_i),
    .fe_upper_q(fe_upper_q),
    .fe_lower_i(fe_lower_i),
    .fe_lower_q(fe_lower_q),
    .xm_valid(xm_valid),
    .xm_first(xm_first),
    .xm_last(xm_last),
    .xm_cross_i(xm_cross_i),
    .xm_cross_q(xm_cross_q),
    .xm_power_u(xm_power_u),
    .xm_power_l(xm_power_l)
  );

  ibp_window u_window (
    .clk(clk),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en),
    .advance(advance),
    .cfg_window(cfg_window),
    .xm_valid(xm_valid),
    .xm_first(xm_first),
    .xm_last(xm_last),
    .xm_cross_i(xm_cross_i),
    .xm_cross_q(xm_cross_q),
    .xm_power_u(xm_power_u),
    .xm_power_l(xm_power_l),
    .wn_valid(wn_valid),
    .wn_first(wn_first),
    .wn_last(wn_last),
    .wn_full(wn_full),
    .wn_sum_i(wn_sum_i),
    .wn_sum_q(wn_sum_q),
    .wn_sum_u(wn_sum_u),
    .wn_sum_l(wn_sum_l)
  );

  ibp_cordic u_cordic (
    .clk(clk),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en),
    .advance(advance),
    .wn_valid(wn_valid),
    .wn_first(wn_first),
    .wn_last(wn_last),
    .wn_full(wn_full),
    .wn_sum_i(wn_sum_i),
    .wn_sum_q(wn_sum_q),
    .wn_sum_u(wn_sum_u),
    .wn_sum_l(wn_sum_l),
    .cd_valid(cd_valid),
    .cd_first(cd_first),
    .cd_last(cd_last),
    .cd_phase(cd_phase),
    .cd_mag(cd_mag),
    .cd_full(cd_full),
    .cd_nonzero(cd_nonzero),
    .cd_sum_u(cd_sum_u),
    .cd_sum_l(cd_sum_l)
  );

  ibp_coherence u_coherence (
    .clk(clk),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en),
    .advance(advance),
    .cfg_threshold(cfg_threshold),
    .cd_valid(cd_valid),
    .cd_first(cd_first),
    .cd_last(cd_last),
    .cd_phase(cd_phase),
    .cd_mag(cd_mag),
    .cd_full(cd_full),
    .cd_nonzero(cd_nonzero),
    .cd_sum_u(cd_sum_u),
    .cd_sum_l(cd_sum_l),
    .ch_valid(ch_valid),
    .ch_first(ch_first),
    .ch_last(ch_last),
    .ch_phase(ch_phase),
    .ch_pass(ch_pass)
  );

  ibp_unwrap u_unwrap (
    .clk(clk),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en),
    .advance(advance),
    .cfg_window(cfg_window),
    .cfg_carrier(cfg_carrier),
    .desc_push(desc_push),
    .desc_delay(desc_delay),
    .desc_slope(desc_slope),
    .desc_time(desc_time),
    .unwrap_full(unwrap_full),
    .ch_valid(ch_valid),
    .ch_first(ch_first),
    .ch_last(ch_last),
    .ch_phase(ch_phase),
    .ch_pass(ch_pass),
    .uw_valid(uw_valid),
    .uw_first(uw_first),
    .uw_last(uw_last),
    .uw_pass(uw_pass),
    .uw_jump(uw_jump),
    .uw_phase(uw_phase),
    .uw_time(uw_time)
  );

  // east: ray table lookup and output
  ibp_ray_index u_ray_index (
    .clk(clk),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en),
    .advance(advance),
    .cfg_time_origin(cfg_time_origin),
    .cfg_time_scale(cfg_time_scale),
    .cfg_phase_origin(cfg_phase_origin),
    .cfg_phase_scale(cfg_phase_scale),
    .uw_valid(uw_valid),
    .uw_first(uw_first),
    .uw_last(uw_last),
    .uw_pass(uw_pass),
    .uw_jump(uw_jump),
    .uw_phase(uw_phase),
    .uw_time(uw_time),
    .ri_valid(ri_valid),
    .ri_first(ri_first),
    .ri_last(ri_last),
    .ri_pass(ri_pass),
    .ri_jump(ri_jump),
    .ri_phase(ri_phase),
    .ri_range(ri_range),
    .ri_row(ri_row),
    .ri_col(ri_col),
    .ri_frac_row(ri_frac_row),
    .ri_frac_col(ri_frac_col)
  );

  ibp_ray_table u_ray_table (
    .clk(clk),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en),
    .advance(advance),
    .table_stop(table_stop),
    .ri_valid(ri_valid),
    .ri_first(ri_first),
    .ri_last(ri_last),
    .ri_pass(ri_pass),
    .ri_jump(ri_jump),
    .ri_phase(ri_phase),
    .ri_range(ri_range),
    .ri_row(ri_row),
    .ri_col(ri_col),
    .ri_frac_row(ri_frac_row),
    .ri_frac_col(ri_frac_col),
    .table_req(table_req),
    .table_write(table_write),
    .table_addr(table_addr),
    .table_wdata(table_wdata),
    .table_done(table_done),
    .table_rdata(table_rdata),
    .rt_valid(rt_valid),
    .rt_first(rt_first),
    .rt_last(rt_last),
    .rt_pass(rt_pass),
    .rt_jump(rt_jump),
    .rt_phase(rt_phase),
    .rt_range(rt_range),
    .rt_frac_row(rt_frac_row),
    .rt_frac_col(rt_frac_col),
    .rt_t00(rt_t00),
    .rt_t01(rt_t01),
    .rt_t10(rt_t10),
    .rt_t11(rt_t11)
  );

  ibp_bilinear u_bilinear (
    .clk(clk),
    .rst_core_n(rst_core_n),
    .scan_en(scan_en),
    .advance(advance),
    .rt_valid(rt_valid),
    .rt_first(rt_first),
    .rt_last(rt_last),
    .rt_pass(rt_pass),
    .rt_jump(rt_jump),
    .rt_phase(rt_phase),
    .rt_range(rt_range),
    .rt_frac_row(rt_frac_row),
    .rt_frac_col(rt_frac_col),
    .rt_t00(rt_t00),
    .rt_t01(rt_t01),
    .rt_t10(rt_t10),
    .rt_t11(rt_t11),
    .bl_valid(bl_valid),
    .bl_first(bl_first),
    .bl_last(bl_last),
    .bl_pass(bl_pass),
    .bl_jump(bl_jump),
    .bl_phase(bl_phase),
    .bl_range(bl_range),
    .bl_depth(bl_depth),
    .bl_across(bl_across)
  );

  ibp_emit u_emit (
    .clk(clk),
    .rst_core_n(rst_core_n),
    .bl_valid(bl_valid),
    .bl_first(bl_first),
    .bl_last(bl_last),
    .bl_pass(bl_pass),
    .bl_jump(bl_jump),
    .bl_phase(bl_phase),
    .bl_range(bl_range),
    .bl_depth(bl_depth),
    .bl_across(bl_across),
    .snd_ready(snd_ready),
    .snd_valid(snd_valid),
    .snd_data(snd_data),
    .snd_last(snd_last),
    .advance(advance),
    .sounding_sent(sounding_sent),
    .segment_sent(segment_sent),
    .emit_empty(emit_empty)
  );

  // north: register file and crossings
  ibp_apb u_apb (
    .apb_pclk(apb_pclk),
    .apb_rst_n(apb_rst_n),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .reg_run(reg_run),
    .reg_window(reg_window),
    .reg_threshold(reg_threshold),
    .reg_carrier(reg_carrier),
    .reg_time_origin(reg_time_origin),
    .reg_time_scale(reg_time_scale),
    .reg_phase_origin(reg_phase_origin),
    .reg_phase_scale(reg_phase_scale),
    .status_running(status_running),
    .status_idle(status_idle),
    .status_core_reset(status_core_reset),
    .frame_error_seen(frame_error_seen),
    .header_error_seen(header_error_seen),
    .segment_count(segment_count),
    .access_start(access_start),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_error(access_error),
    .access_rdata(access_rdata)
  );

  ibp_cdc u_cdc (
    .clk(clk),
    .rst_core_n(rst_core_n),
    .apb_pclk(apb_pclk),
    .apb_rst_n(apb_rst_n),
    .reg_run(reg_run),
    .reg_window(reg_window),
    .reg_threshold(reg_threshold),
    .reg_carrier(reg_carrier),
    .reg_time_origin(reg_time_origin),
    .reg_time_scale(reg_time_scale),
    .reg_phase_origin(reg_phase_origin),
    .reg_phase_scale(reg_phase_scale),
    .core_run(core_run),
    .cfg_window(cfg_window),
    .cfg_threshold(cfg_threshold),
    .cfg_carrier(cfg_carrier),
    .cfg_time_origin(cfg_time_origin),
    .cfg_time_scale(cfg_time_scale),
    .cfg_phase_origin(cfg_phase_origin),
    .cfg_phase_scale(cfg_phase_scale),
    .seg_open(seg_open),
    .sample_accepted(sample_accepted),
    .frame_error(frame_error),
    .header_error(header_error),
    .sounding_sent(sounding_sent),
    .segment_sent(segment_sent),
    .emit_empty(emit_empty),
    .status_running(status_running),
    .status_idle(status_idle),
    .status_core_reset(status_core_reset),
    .frame_error_seen(frame_error_seen),
    .header_error_seen(header_error_seen),
    .segment_count(segment_count),
    .access_start(access_start),
    .access_write(access_write),
    .access_addr(access_addr),
    .access_wdata(access_wdata),
    .access_done(access_done),
    .access_error(access_error),
    .access_rdata(access_rdata),
    .table_req(table_req),
    .table_write(table_write),
    .table_addr(table_addr),
    .table_wdata(table_wdata),
    .table_done(table_done),
    .table_rdata(table_rdata)
  );

endmodule
