module ibp_apb (
  input apb_pclk,
  input apb_rst_n,
  input apb_psel,
  input apb_penable,
  input apb_pwrite,
  input [11:0] apb_paddr,
  input [31:0] apb_pwdata,
  output reg [31:0] apb_prdata,
  output reg apb_pready,
  output reg apb_pslverr,
  output reg reg_run,
  output reg [5:0] reg_window,
  output reg [15:0] reg_threshold,
  output reg [15:0] reg_carrier,
  output reg [17:0] reg_time_origin,
  output reg [15:0] reg_time_scale,
  output reg [31:0] reg_phase_origin,
  output reg [15:0] reg_phase_scale,
  input status_running,
  input status_idle,
  input status_core_reset,
  input frame_error_seen,
  input header_error_seen,
  input [15:0] segment_count,
  output access_start,
  output access_write,
  output [9:0] access_addr,
  output [31:0] access_wdata,
  input access_done,
  input access_error,
  input [31:0] access_rdata
);

  localparam [31:0] BLOCK_ID = 32'h1b90_0100;

  // decode in the setup phase. a transfer whose setup phase fell in the last
  // cycles of the apb reset is taken up in its access phase instead.
  // nothing starts while the apb reset is held, so the table request registers, which
  // keep their value through a reset for the core, are not loaded from a cleared TABLE_ADDR
  reg transfer_active;
  reg live;
  wire start = apb_psel & ~transfer_active & live;
  // an address that is not word aligned decodes as unmapped
  wire aligned = apb_paddr[1:0] == 2'b00;
  wire [9:0] word = aligned ? apb_paddr[11:2] : 10'h3ff;

  wire select_id = word == 10'h000;
  wire select_ctrl = word == 10'h001;
  wire select_status = word == 10'h002;
  wire select_segments = word == 10'h003;
  wire select_window = word == 10'h008;
  wire select_threshold = word == 10'h009;
  wire select_carrier = word == 10'h00a;
  wire select_time_origin = word == 10'h00b;
  wire select_time_scale = word == 10'h00c;
  wire select_phase_origin = word == 10'h00d;
  wire select_phase_scale = word == 10'h00e;
  wire select_table_addr = word == 10'h010;
  wire select_table_data = word == 10'h011;

  wire select_config = select_window | select_threshold | select_carrier | select_time_origin
                     | select_time_scale | select_phase_origin | select_phase_scale;
  wire mapped = select_id | select_ctrl | select_status | select_segments | select_config
              | select_table_addr | select_table_data;

  reg frame_err;
  reg header_err;
  reg [9:0] table_addr;

  // refusals
  wire stopped = ~reg_run & ~status_running & ~status_core_reset;
  wire window_bad = (apb_pwdata[5:0] < 6'd4) | (apb_pwdata[5:0] > 6'd32);
  wire refuse_run = select_ctrl & apb_pwdata[0] & ~reg_run & status_running;
  wire refuse_config = select_config & (~stopped | (select_window & window_bad));
  wire refuse_write = apb_pwrite & (refuse_run | refuse_config);
  wire refuse_table = select_table_data & ~stopped;
  wire refuse = ~mapped | refuse_write | refuse_table;
  wire write = start & apb_pwrite & ~refuse;

  assign access_start = start & select_table_data & stopped;
  assign access_write = apb_pwrite;
  assign access_addr = table_addr;
  assign access_wdata = apb_pwdata;

  // read data
  reg [31:0] read_value;

  always @(*) begin
    read_value = 32'd0;
    if (select_id)
      read_value = BLOCK_ID;
    if (select_ctrl)
      read_value[0] = reg_run;
    if (select_status) begin
      read_value[0] = status_running;
      read_value[1] = status_idle;
      read_value[2] = status_core_reset;
      read_value[8] = frame_err;
      read_value[9] = header_err;
    end
    if (select_segments)
      read_value[15:0] = segment_count;
    if (select_window)
      read_value[5:0] = reg_window;
    if (select_threshold)
      read_value[15:0] = reg_threshold;
    if (select_carrier)
      read_value[15:0] = reg_carrier;
    if (select_time_origin)
      read_value[17:0] = reg_time_origin;
    if (select_time_scale)
      read_value[15:0] = reg_time_scale;
    if (select_phase_origin)
      read_value = reg_phase_origin;
    if (select_phase_scale)
      read_value[15:0] = reg_phase_scale;
    if (select_table_addr)
      read_value[9:0] = table_addr;
  end

  // response
  always @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n)
      live <= 1'b0;
    else
      live <= 1'b1;
  end

  always @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n)
      transfer_active <= 1'b0;
    else if (start)
      transfer_active <= 1'b1;
    else if (apb_penable & apb_pready)
      transfer_active <= 1'b0;
  end

  always @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else if (start & ~access_start) begin
      apb_pready <= 1'b1;
      apb_pslverr <= refuse;
    end else if (access_done) begin
      apb_pready <= 1'b1;
      apb_pslverr <= access_error;
    end else if (apb_penable & apb_pready) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end
  end

  always @(posedge apb_pclk) begin
    if (start)
      apb_prdata <= read_value;
    else if (access_done)
      apb_prdata <= access_error ? 32'd0 : access_rdata;
  end

  // registers
  always @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      reg_run <= 1'b0;
      reg_window <= 6'd16;
      reg_threshold <= 16'h8000;
      reg_carrier <= 16'd0;
      reg_time_origin <= 18'd0;
      reg_time_scale <= 16'd0;
      reg_phase_origin <= 32'd0;
      reg_phase_scale <= 16'd0;
      table_addr <= 10'd0;
    end else begin
      if (write & select_ctrl)
        reg_run <= apb_pwdata[0];
      if (write & select_window)
        reg_window <= apb_pwdata[5:0];
      if (write & select_threshold)
        reg_threshold <= apb_pwdata[15:0];
      if (write & select_carrier)
        reg_carrier <= apb_pwdata[15:0];
      if (write & select_time_origin)
        reg_time_origin <= apb_pwdata[17:0];
      if (write & select_time_scale)
        reg_time_scale <= apb_pwdata[15:0];
      if (write & select_phase_origin)
        reg_phase_origin <= apb_pwdata;
      if (write & select_phase_scale)
        reg_phase_scale <= apb_pwdata[15:0];
      if (write & select_table_addr)
        table_addr <= apb_pwdata[9:0];
      else if (access_done & ~access_error)
        table_addr <= table_addr + 10'd1;
    end
  end

  // sticky errors, a set in the cycle of the clearing write wins
  wire clear_frame = write & select_status & apb_pwdata[8];
  wire clear_header = write & select_status & apb_pwdata[9];

  always @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      frame_err <= 1'b0;
      header_err <= 1'b0;
    end else begin
      frame_err <= (frame_err & ~clear_frame) | frame_error_seen;
      header_err <= (header_err & ~clear_header) | header_error_seen;
    end
  end

endmodule
