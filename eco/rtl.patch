--- a/rtl/adelaide_ibp.v
+++ b/rtl/adelaide_ibp.v
@@ -78,6 +78,8 @@
   wire status_core_reset;
   wire frame_error_seen;
   wire header_error_seen;
+  wire cycle_slip;
+  wire cycle_slip_seen;
   wire [15:0] segment_count;
   wire access_start;
   wire access_write;
@@ -495,7 +497,8 @@
     .uw_pass(uw_pass),
     .uw_jump(uw_jump),
     .uw_phase(uw_phase),
-    .uw_time(uw_time)
+    .uw_time(uw_time),
+    .uw_slip(cycle_slip)
   );
 
   // east: ray table lookup and output
@@ -642,6 +645,7 @@
     .status_core_reset(status_core_reset),
     .frame_error_seen(frame_error_seen),
     .header_error_seen(header_error_seen),
+    .cycle_slip_seen(cycle_slip_seen),
     .segment_count(segment_count),
     .access_start(access_start),
     .access_write(access_write),
@@ -677,6 +681,7 @@
     .sample_accepted(sample_accepted),
     .frame_error(frame_error),
     .header_error(header_error),
+    .cycle_slip(cycle_slip),
     .sounding_sent(sounding_sent),
     .segment_sent(segment_sent),
     .emit_empty(emit_empty),
@@ -685,6 +690,7 @@
     .status_core_reset(status_core_reset),
     .frame_error_seen(frame_error_seen),
     .header_error_seen(header_error_seen),
+    .cycle_slip_seen(cycle_slip_seen),
     .segment_count(segment_count),
     .access_start(access_start),
     .access_write(access_write),
--- a/rtl/ibp_apb.v
+++ b/rtl/ibp_apb.v
@@ -22,6 +22,7 @@
   input status_core_reset,
   input frame_error_seen,
   input header_error_seen,
+  input cycle_slip_seen,
   input [15:0] segment_count,
   output access_start,
   output access_write,
@@ -66,6 +67,7 @@
 
   reg frame_err;
   reg header_err;
+  reg slip_flag;
   reg [9:0] table_addr;
 
   // refusals
@@ -98,6 +100,7 @@
       read_value[2] = status_core_reset;
       read_value[8] = frame_err;
       read_value[9] = header_err;
+      read_value[10] = slip_flag;
     end
     if (select_segments)
       read_value[15:0] = segment_count;
@@ -198,14 +201,17 @@
   // sticky errors, a set in the cycle of the clearing write wins
   wire clear_frame = write & select_status & apb_pwdata[8];
   wire clear_header = write & select_status & apb_pwdata[9];
+  wire clear_slip = write & select_status & apb_pwdata[10];
 
   always @(posedge apb_pclk or negedge apb_rst_n) begin
     if (!apb_rst_n) begin
       frame_err <= 1'b0;
       header_err <= 1'b0;
+      slip_flag <= 1'b0;
     end else begin
       frame_err <= (frame_err & ~clear_frame) | frame_error_seen;
       header_err <= (header_err & ~clear_header) | header_error_seen;
+      slip_flag <= (slip_flag & ~clear_slip) | cycle_slip_seen;
     end
   end
 
--- a/rtl/ibp_cdc.v
+++ b/rtl/ibp_cdc.v
@@ -23,6 +23,7 @@
   input sample_accepted,
   input frame_error,
   input header_error,
+  input cycle_slip,
   input sounding_sent,
   input segment_sent,
   input emit_empty,
@@ -31,6 +32,7 @@
   output status_core_reset,
   output frame_error_seen,
   output header_error_seen,
+  output cycle_slip_seen,
   output [15:0] segment_count,
   input access_start,
   input access_write,
@@ -227,6 +229,47 @@
     .q(error_ack[1])
   );
 
+  // cycle slips cross by a four-phase handshake of their own, like the errors
+  reg slip_pending;
+  reg slip_request;
+  reg slip_seen;
+  wire slip_request_sync;
+  wire slip_ack;
+  wire slip_any = slip_pending | cycle_slip;
+
+  always @(posedge clk or negedge rst_core_n) begin
+    if (!rst_core_n) begin
+      slip_pending <= 1'b0;
+      slip_request <= 1'b0;
+    end else begin
+      slip_pending <= slip_any & (slip_request | slip_ack);
+      slip_request <= ~slip_ack & (slip_request | slip_any);
+    end
+  end
+
+  ibp_sync u_sync_slip_request (
+    .clk(apb_pclk),
+    .rst_n(apb_rst_n),
+    .d(slip_request),
+    .q(slip_request_sync)
+  );
+
+  always @(posedge apb_pclk or negedge apb_rst_n) begin
+    if (!apb_rst_n)
+      slip_seen <= 1'b0;
+    else
+      slip_seen <= slip_request_sync;
+  end
+
+  assign cycle_slip_seen = slip_request_sync & ~slip_seen;
+
+  ibp_sync u_sync_slip_ack (
+    .clk(clk),
+    .rst_n(rst_core_n),
+    .d(slip_seen),
+    .q(slip_ack)
+  );
+
   // segment count in gray code
   reg [15:0] segments;
   reg [15:0] segments_gray;
--- a/rtl/ibp_unwrap.v
+++ b/rtl/ibp_unwrap.v
@@ -21,7 +21,8 @@
   output reg uw_pass,
   output reg [5:0] uw_jump,
   output reg [31:0] uw_phase,
-  output reg [18:0] uw_time
+  output reg [18:0] uw_time,
+  output uw_slip
 );
 
   // descriptor queue
@@ -154,8 +155,18 @@
     end
   endfunction
 
+  // hysteresis: after a failing sample the next pass leaves the reference alone
+  reg hold;
+
+  always @(posedge pipe_clk or negedge rst_core_n) begin
+    if (!rst_core_n)
+      hold <= 1'b0;
+    else if (ch_valid)
+      hold <= ~ch_pass;
+  end
+
   wire first_now = ch_valid & ch_first;
-  wire pass_now = ch_valid & ch_pass;
+  wire pass_now = ch_valid & ch_pass & ~hold;
   wire [31:0] rho_head = {{15{head_rho[16]}}, head_rho};
   wire [31:0] rho_now = ch_valid ? {{15{segment_rho[16]}}, segment_rho} : 32'd0;
 
@@ -239,4 +250,8 @@
     uw_time <= sample_time;
   end
 
+  // cycle slip: a jump outside -1 to +1, once per sample as it moves on
+  wire jump_small = (uw_jump[5:1] == 5'b00000) | (uw_jump == 6'b111111);
+  assign uw_slip = advance & uw_valid & ~jump_small;
+
 endmodule
