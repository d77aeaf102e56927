module ibp_ray_table (
  input clk,
  input rst_core_n,
  input scan_en,
  input advance,
  input table_stop,
  input ri_valid,
  input ri_first,
  input ri_last,
  input ri_pass,
  input [5:0] ri_jump,
  input [23:0] ri_phase,
  input ri_range,
  input [4:0] ri_row,
  input [4:0] ri_col,
  input [7:0] ri_frac_row,
  input [7:0] ri_frac_col,
  input table_req,
  input table_write,
  input [9:0] table_addr,
  input [31:0] table_wdata,
  output reg table_done,
  output reg [31:0] table_rdata,
  output reg rt_valid,
  output reg rt_first,
  output reg rt_last,
  output reg rt_pass,
  output reg [5:0] rt_jump,
  output reg [23:0] rt_phase,
  output reg rt_range,
  output reg [7:0] rt_frac_row,
  output reg [7:0] rt_frac_col,
  output reg [31:0] rt_t00,
  output reg [31:0] rt_t01,
  output reg [31:0] rt_t10,
  output reg [31:0] rt_t11
);

  localparam IDLE = 3'd0;
  localparam ACCESS = 3'd1;
  localparam READ = 3'd2;
  localparam CAPTURE = 3'd3;
  localparam HOLD = 3'd4;

  // table access sequence
  reg [2:0] state;
  reg [1:0] access_bank;

  wire table_load = (state == IDLE) & table_req & ~table_stop;
  wire table_busy = table_req | (state != IDLE);

  always @(posedge clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      state <= IDLE;
      table_done <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (table_load)
            state <= ACCESS;
        end
        ACCESS: begin
          state <= READ;
        end
        READ: begin
          state <= CAPTURE;
        end
        CAPTURE: begin
          state <= HOLD;
          table_done <= 1'b1;
        end
        default: begin
          if (!table_req) begin
            state <= IDLE;
            table_done <= 1'b0;
          end
        end
      endcase
    end
  end

  // the stages also move for table accesses and during reset, both of which
  // happen only while the pipeline holds no valid beat: a table request is
  // raised only once the apb side sees the core stopped, through a view of
  // the core's run state that the apb reset does not clear.
  wire stage_enable = advance | table_busy | table_stop;
  wire pipe_clk;

  ibp_clock_gate u_clock_gate (
    .clk(clk),
    .enable(stage_enable),
    .test_enable(scan_en),
    .gated_clk(pipe_clk)
  );

  // bank words of the four neighbours
  wire [3:0] row_word_even = ri_row[4:1] + {3'd0, ri_row[0]};
  wire [3:0] row_word_odd = ri_row[4:1];
  wire [3:0] col_word_even = ri_col[4:1] + {3'd0, ri_col[0]};
  wire [3:0] col_word_odd = ri_col[4:1];
  wire [7:0] access_word = {table_addr[9:6], table_addr[4:1]};
  wire [1:0] table_bank = {table_addr[5], table_addr[0]};

  // pin registers have no reset. table_stop clears the enables at the next
  // edge, so nothing at the macro pins moves when the core reset arrives.
  reg [3:0] pin_men;
  reg pin_wen;
  reg pin_ren;
  reg [7:0] pin_addr0;
  reg [7:0] pin_addr1;
  reg [7:0] pin_addr2;
  reg [7:0] pin_addr3;
  reg [31:0] pin_din;

  always @(posedge pipe_clk) begin
    if (table_stop) begin
      pin_men <= 4'b0000;
      pin_wen <= 1'b0;
    end else if (table_load) begin
      pin_men <= 4'b0001 << table_bank;
      pin_wen <= table_write;
    end else begin
      pin_men <= {4{ri_valid}};
      pin_wen <= 1'b0;
    end
    pin_ren <= ~(table_load & table_write);
    if (table_load) begin
      pin_addr0 <= access_word;
      pin_addr1 <= access_word;
      pin_addr2 <= access_word;
      pin_addr3 <= access_word;
      pin_din <= table_wdata;
    end else begin
      pin_addr0 <= {row_word_even, col_word_even};
      pin_addr1 <= {row_word_even, col_word_odd};
      pin_addr2 <= {row_word_odd, col_word_even};
      pin_addr3 <= {row_word_odd, col_word_odd};
    end
  end

  always @(posedge clk) begin
    if (table_load)
      access_bank <= table_bank;
  end

  // banks
  wire [3:0] bank_men = pin_men & {4{stage_enable}};
  wire bank_ren = pin_ren & stage_enable;
  wire [31:0] bank_dout0;
  wire [31:0] bank_dout1;
  wire [31:0] bank_dout2;
  wire [31:0] bank_dout3;

  ibp_table_bank u_bank0 (
    .clk(clk),
    .men(bank_men[0]),
    .wen(pin_wen),
    .ren(bank_ren),
    .addr(pin_addr0),
    .din(pin_din),
    .dout(bank_dout0)
  );

  ibp_table_bank u_bank1 (
    .clk(clk),
    .men(bank_men[1]),
    .wen(pin_wen),
    .ren(bank_ren),
    .addr(pin_addr1),
    .din(pin_din),
    .dout(bank_dout1)
  );

  ibp_table_bank u_bank2 (
    .clk(clk),
    .men(bank_men[2]),
    .wen(pin_wen),
    .ren(bank_ren),
    .addr(pin_addr2),
    .din(pin_din),
    .dout(bank_dout2)
  );

  ibp_table_bank u_bank3 (
    .clk(clk),
    .men(bank_men[3]),
    .wen(pin_wen),
    .ren(bank_ren),
    .addr(pin_addr3),
    .din(pin_din),
    .dout(bank_dout3)
  );

  // beat alongside the pins, the macro output and the capture flops
  reg address_valid;
  reg address_first;
  reg address_last;
  reg [47:0] address_fields;
  reg [1:0] address_parity;
  reg memory_valid;
  reg memory_first;
  reg memory_last;
  reg [47:0] memory_fields;
  reg [1:0] memory_parity;
  reg capture_valid;
  reg capture_first;
  reg capture_last;
  reg [47:0] capture_fields;
  reg [1:0] capture_parity;
  reg [31:0] capture0;
  reg [31:0] capture1;
  reg [31:0] capture2;
  reg [31:0] capture3;

  always @(posedge pipe_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      address_valid <= 1'b0;
      address_first <= 1'b0;
      address_last <= 1'b0;
      memory_valid <= 1'b0;
      memory_first <= 1'b0;
      memory_last <= 1'b0;
      capture_valid <= 1'b0;
      capture_first <= 1'b0;
      capture_last <= 1'b0;
      rt_valid <= 1'b0;
      rt_first <= 1'b0;
      rt_last <= 1'b0;
    end else begin
      address_valid <= ri_valid;
      address_first <= ri_first;
      address_last <= ri_last;
      memory_valid <= address_valid;
      memory_first <= address_first;
      memory_last <= address_last;
      capture_valid <= memory_valid;
      capture_first <= memory_first;
      capture_last <= memory_last;
      rt_valid <= capture_valid;
      rt_first <= capture_first;
      rt_last <= capture_last;
    end
  end

  always @(posedge pipe_clk) begin
    address_fields <= {ri_pass, ri_jump, ri_phase, ri_range, ri_frac_row, ri_frac_col};
    address_parity <= {ri_row[0], ri_col[0]};
    memory_fields <= address_fields;
    memory_parity <= address_parity;
    capture_fields <= memory_fields;
    capture_parity <= memory_parity;
    capture0 <= bank_dout0;
    capture1 <= bank_dout1;
    capture2 <= bank_dout2;
    capture3 <= bank_dout3;
  end

  // reorder to (i, j), (i, j+1), (i+1, j), (i+1, j+1)
  function [31:0] select_bank;
    input [1:0] bank;
    input [31:0] entry0;
    input [31:0] entry1;
    input [31:0] entry2;
    input [31:0] entry3;
    begin
      case (bank)
        2'd0: select_bank = entry0;
        2'd1: select_bank = entry1;
        2'd2: select_bank = entry2;
        default: select_bank = entry3;
      endcase
    end
  endfunction

  always @(posedge pipe_clk) begin
    {rt_pass, rt_jump, rt_phase, rt_range, rt_frac_row, rt_frac_col} <= capture_fields;
    rt_t00 <= select_bank(capture_parity, capture0, capture1, capture2, capture3);
    rt_t01 <= select_bank(capture_parity ^ 2'b01, capture0, capture1, capture2, capture3);
    rt_t10 <= select_bank(capture_parity ^ 2'b10, capture0, capture1, capture2, capture3);
    rt_t11 <= select_bank(capture_parity ^ 2'b11, capture0, capture1, capture2, capture3);
  end

  // read data held for the access port until the next access
  always @(posedge clk) begin
    if (state == CAPTURE)
      table_rdata <= select_bank(access_bank, capture0, capture1, capture2, capture3);
  end

endmodule
