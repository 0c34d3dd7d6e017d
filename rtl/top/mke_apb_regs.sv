// APB registers
module mke_apb_regs
  import mke_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic psel,
  input  logic penable,
  input  logic pwrite,
  // Byte addresses index words, and every writable bit is in byte 0
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  input  logic [3:0] pstrb,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] prdata,
  output logic pready,
  output logic pslverr,
  output logic irq,

  input  logic report_valid,
  input  logic [4:0] report_bits,
  input  logic [15:0] report_batch,
  input  logic [5:0] status
);

  localparam logic [31:0] ID_VALUE = 32'h4D4B_4501;

  logic [4:0] error;
  logic [4:0] irq_enable;
  logic [15:0] error_batch;
  logic irq_level;

  logic [9:0] word_address;
  logic mapped;
  logic [31:0] read_value;
  logic [31:0] config_value;
  logic access;
  logic write_error;
  logic write_enable;
  logic [4:0] clear_bits;
  logic [4:0] new_bits;

  assign word_address = paddr[11:2];
  assign access = psel && penable;
  assign mapped = word_address <= 10'd5;

  // Decode reads
  always_comb begin
    config_value = '0;
    config_value[4:0] = 5'(COLUMNS);
    config_value[10:8] = 3'(PASS_BITS);
    config_value[15:12] = 4'(SLICES);
    read_value = '0;
    case (word_address)
      10'd0: read_value = ID_VALUE;
      10'd1: read_value = config_value;
      10'd2: read_value[5:0] = status;
      10'd3: read_value[4:0] = error;
      10'd4: read_value[4:0] = irq_enable;
      10'd5: read_value[15:0] = error_batch;
      default: read_value = '0;
    endcase
  end

  // Register the read data in the setup phase, so the access phase sees flops
  // While the reset holds, a selected transfer is decoded at every edge, so
  // that one held through the reset, from either phase, completes with its
  // register's value and error flag.
  always_ff @(posedge clk) begin
    if (psel && (!penable || !rst_n)) begin
      prdata <= pwrite ? '0 : read_value;
      pslverr <= !mapped;
    end else if (!rst_n) begin
      prdata <= '0;
      pslverr <= 1'b0;
    end
  end

  // Write byte 0 of ERROR and IRQ_ENABLE; an error arriving with its clear stays set
  assign write_error = access && pwrite && pstrb[0] && (word_address == 10'd3);
  assign write_enable = access && pwrite && pstrb[0] && (word_address == 10'd4);
  assign clear_bits = write_error ? pwdata[4:0] : '0;
  assign new_bits = report_valid ? report_bits : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= '0;
      irq_enable <= '0;
      error_batch <= '0;
      irq_level <= 1'b0;
    end else begin
      error <= (error & ~clear_bits) | new_bits;
      if (write_enable) begin
        irq_enable <= pwdata[4:0];
      end
      if (report_valid && (report_bits[0] || report_bits[4]) && !error[0] && !error[4]) begin
        error_batch <= report_batch;
      end
      irq_level <= (((error & ~clear_bits) | new_bits) & (write_enable ? pwdata[4:0] : irq_enable)) != '0;
    end
  end

  // Hold the outputs low while the APB clock domain is in reset
  assign pready = rst_n;
  assign irq = irq_level && rst_n;

endmodule
