module ibp_cdc (
  input clk,
  input rst_core_n,
  input apb_pclk,
  input apb_rst_n,
  input reg_run,
  input [5:0] reg_window,
  input [15:0] reg_threshold,
  input [15:0] reg_carrier,
  input [17:0] reg_time_origin,
  input [15:0] reg_time_scale,
  input [31:0] reg_phase_origin,
  input [15:0] reg_phase_scale,
  output reg core_run,
  output reg [5:0] cfg_window,
  output reg [15:0] cfg_threshold,
  output reg [15:0] cfg_carrier,
  output reg [17:0] cfg_time_origin,
  output reg [15:0] cfg_time_scale,
  output reg [31:0] cfg_phase_origin,
  output reg [15:0] cfg_phase_scale,
  input seg_open,
  input sample_accepted,
  input frame_error,
  input header_error,
  input sounding_sent,
  input segment_sent,
  input emit_empty,
  output status_running,
  output status_idle,
  output status_core_reset,
  output frame_error_seen,
  output header_error_seen,
  output [15:0] segment_count,
  input access_start,
  input access_write,
  input [9:0] access_addr,
  input [31:0] access_wdata,
  output reg access_done,
  output reg access_error,
  output reg [31:0] access_rdata,
  output table_req,
  output table_write,
  output [9:0] table_addr,
  output [31:0] table_wdata,
  input table_done,
  input [31:0] table_rdata
);

  integer index;

  // run handshake, core side
  wire run_sync;
  reg running;
  reg core_idle;
  reg [2:0] stop_count;

  ibp_sync u_sync_run (
    .clk(clk),
    .rst_n(rst_core_n),
    .d(reg_run),
    .q(run_sync)
  );

  wire start_run = run_sync & ~running;

  always @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      running <= 1'b0;
      core_run <= 1'b0;
      stop_count <= 3'd0;
    end else begin
      if (start_run) begin
        running <= 1'b1;
        core_run <= 1'b1;
      end else begin
        if (!run_sync)
          core_run <= 1'b0;
        if (running & ~core_run & core_idle & (stop_count == 3'd7))
          running <= 1'b0;
      end
      if (core_run)
        stop_count <= 3'd0;
      else if (stop_count != 3'd7)
        stop_count <= stop_count + 3'd1;
    end
  end

  // the configuration registers hold still while RUN is high, so they are
  // copied as held data on the edge that starts the run.
  always @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_window <= 6'd0;
      cfg_threshold <= 16'd0;
      cfg_carrier <= 16'd0;
      cfg_time_origin <= 18'd0;
      cfg_time_scale <= 16'd0;
      cfg_phase_origin <= 32'd0;
      cfg_phase_scale <= 16'd0;
    end else if (start_run) begin
      cfg_window <= reg_window;
      cfg_threshold <= reg_threshold;
      cfg_carrier <= reg_carrier;
      cfg_time_origin <= reg_time_origin;
      cfg_time_scale <= reg_time_scale;
      cfg_phase_origin <= reg_phase_origin;
      cfg_phase_scale <= reg_phase_scale;
    end
  end

  // idle must hold four cycles before it counts, and a stop waits eight cycles
  // after core_run falls, because seg_open and sample_accepted from ingest can
  // trail the port by a cycle or two.
  reg [10:0] outstanding;
  reg [1:0] idle_count;
  reg core_in_reset;

  wire idle_now = (outstanding == 11'd0) & ~seg_open & ~sample_accepted & emit_empty;

  always @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      outstanding <= 11'd0;
      idle_count <= 2'd0;
      core_idle <= 1'b0;
    end else begin
      outstanding <= outstanding + {10'd0, sample_accepted} - {10'd0, sounding_sent};
      if (!idle_now)
        idle_count <= 2'd0;
      else if (idle_count != 2'd3)
        idle_count <= idle_count + 2'd1;
      core_idle <= idle_now & (idle_count == 2'd3);
    end
  end

  always @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n)
      core_in_reset <= 1'b1;
    else
      core_in_reset <= 1'b0;
  end

  // status levels, apb side
  ibp_sync u_sync_running (
    .clk(apb_pclk),
    .rst_n(apb_rst_n),
    .d(running),
    .q(status_running)
  );

  ibp_sync u_sync_idle (
    .clk(apb_pclk),
    .rst_n(apb_rst_n),
    .d(core_idle),
    .q(status_idle)
  );

  ibp_sync u_sync_core_reset (
    .clk(apb_pclk),
    .rst_n(apb_rst_n),
    .d(core_in_reset),
    .q(status_core_reset)
  );

  // The core's run state once more, through a synchronizer that the apb reset does not
  // clear. RUNNING reads 0 after an apb reset while the core can still finish its open
  // segment, and a table access must not reach the banks or clock the lookup stages while
  // the lookup pipeline holds a beat. The core leaves running only once every accepted
  // sample has left as a sounding, and this view lags it by two apb_pclk edges.
  wire core_running_kept;

  ibp_sync u_sync_running_kept (
    .clk(apb_pclk),
    .rst_n(1'b1),
    .d(running),
    .q(core_running_kept)
  );

  // error events cross as a four-phase request and acknowledge each. a toggle
  // would flip back when the core reset clears it and set a false error.
  reg [1:0] error_pending;
  reg [1:0] error_request;
  reg [1:0] error_seen;
  wire [1:0] error_event = {header_error, frame_error};
  wire [1:0] error_request_sync;
  wire [1:0] error_ack;

  always @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      error_pending <= 2'b00;
      error_request <= 2'b00;
    end else begin
      for (index = 0; index < 2; index = index + 1) begin
        if (error_request[index] & error_ack[index]) begin
          error_request[index] <= 1'b0;
          error_pending[index] <= error_pending[index] | error_event[index];
        end else if (~error_request[index] & ~error_ack[index] & (error_pending[index] | error_event[index])) begin
          error_request[index] <= 1'b1;
          error_pending[index] <= 1'b0;
        end else begin
          error_pending[index] <= error_pending[index] | error_event[index];
        end
      end
    end
  end

  ibp_sync u_sync_frame_request (
    .clk(apb_pclk),
    .rst_n(apb_rst_n),
    .d(error_request[0]),
    .q(error_request_sync[0])
  );

  ibp_sync u_sync_header_request (
    .clk(apb_pclk),
    .rst_n(apb_rst_n),
    .d(error_request[1]),
    .q(error_request_sync[1])
  );

  always @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n)
      error_seen <= 2'b00;
    else
      error_seen <= error_request_sync;
  end

  assign frame_error_seen = error_request_sync[0] & ~error_seen[0];
  assign header_error_seen = error_request_sync[1] & ~error_seen[1];

  ibp_sync u_sync_frame_ack (
    .clk(clk),
    .rst_n(rst_core_n),
    .d(error_seen[0]),
    .q(error_ack[0])
  );

  ibp_sync u_sync_header_ack (
    .clk(clk),
    .rst_n(rst_core_n),
    .d(error_seen[1]),
    .q(error_ack[1])
  );

  // segment count in gray code
  reg [15:0] segments;
  reg [15:0] segments_gray;
  wire [15:0] segments_gray_sync;
  reg [15:0] segments_binary;

  always @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      segments <= 16'd0;
      segments_gray <= 16'd0;
    end else begin
      segments <= segments + {15'd0, segment_sent};
      segments_gray <= segments ^ {1'b0, segments[15:1]};
    end
  end

  genvar bit_index;
  generate
    for (bit_index = 0; bit_index < 16; bit_index = bit_index + 1) begin : segments_sync
      ibp_sync u_sync (
        .clk(apb_pclk),
        .rst_n(apb_rst_n),
        .d(segments_gray[bit_index]),
        .q(segments_gray_sync[bit_index])
      );
    end
  endgenerate

  integer position;

  always @(*) begin
    segments_binary[15] = segments_gray_sync[15];
    for (position = 14; position >= 0; position = position - 1)
      segments_binary[position] = segments_binary[position + 1] ^ segments_gray_sync[position];
  end

  assign segment_count = segments_binary;

  // table access, apb side. the held registers have no reset, so an apb
  // reset during an access leaves the core a consistent request.
  reg access_pending;
  reg access_request;
  reg held_write;
  reg [9:0] held_addr;
  reg [31:0] held_wdata;
  wire done_sync;

  always @(posedge apb_pclk) begin
    if (access_start) begin
      held_write <= access_write;
      held_addr <= access_addr;
      held_wdata <= access_wdata;
    end
  end

  always @(posedge apb_pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      access_pending <= 1'b0;
      access_request <= 1'b0;
      access_done <= 1'b0;
      access_error <= 1'b0;
    end else begin
      access_done <= 1'b0;
      access_error <= 1'b0;
      if (access_start & core_running_kept) begin
        // the core still runs: the access ends with PSLVERR and no request
        access_done <= 1'b1;
        access_error <= 1'b1;
      end else if (access_start) begin
        access_pending <= 1'b1;
        access_request <= ~done_sync;
      end else if (access_pending & status_core_reset) begin
        access_pending <= 1'b0;
        access_request <= 1'b0;
        access_done <= 1'b1;
        access_error <= 1'b1;
      end else if (access_pending & access_request & done_sync) begin
        access_pending <= 1'b0;
        access_request <= 1'b0;
        access_done <= 1'b1;
      end else if (access_pending & ~done_sync) begin
        access_request <= 1'b1;
      end
    end
  end

  always @(posedge apb_pclk) begin
    if (access_request & done_sync)
      access_rdata <= table_rdata;
  end

  ibp_sync u_sync_table_done (
    .clk(apb_pclk),
    .rst_n(apb_rst_n),
    .d(table_done),
    .q(done_sync)
  );

  // table access, core side
  ibp_sync u_sync_table_req (
    .clk(clk),
    .rst_n(rst_core_n),
    .d(access_request),
    .q(table_req)
  );

  assign table_write = held_write;
  assign table_addr = held_addr;
  assign table_wdata = held_wdata;

endmodule
