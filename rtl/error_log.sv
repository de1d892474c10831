// ----------------------------------------------------------------------------
// error_log.sv    Directory error status, counts and injection
// ----------------------------------------------------------------------------

module error_log
  import emmett_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,

  // Events from the directory pipeline
  input  logic                 event_correctable,
  input  logic                 event_uncorrectable,
  input  logic                 event_protocol,
  input  logic                 event_fatal,
  input  logic [BANK_BITS-1:0] event_bank,
  input  logic [SET_BITS-1:0]  event_set,
  input  logic                 inject_applied,
  input  logic                 clear_busy,

  // Register writes from clk_ctl
  input  logic                 reg_write,
  input  logic [11:0]          reg_write_addr,
  input  logic [31:0]          reg_write_data,
  input  logic [3:0]           reg_write_strb,

  // Control
  output logic                 fatal,
  output logic                 inject_armed,
  output logic [BANK_BITS-1:0] inject_bank,
  output logic [1:0]           inject_way,
  output logic [5:0]           inject_bit_a,
  output logic [5:0]           inject_bit_b,
  output logic                 inject_bit_b_enable,

  // Register values
  output logic [31:0]          status_value,
  output logic [31:0]          err_flags_value,
  output logic [31:0]          err_count_value,
  output logic [31:0]          err_addr_value,
  output logic [31:0]          inject_value
);

  localparam int KINDS       = 3;
  localparam int INJECT_BITS = 19;

  localparam logic [1:0] KIND_CORRECTABLE   = 2'd1;
  localparam logic [1:0] KIND_UNCORRECTABLE = 2'd2;
  localparam logic [1:0] KIND_PROTOCOL      = 2'd3;

  logic                            write_pulse;
  logic                            write_taken;
  logic                            write_flags;
  logic                            write_clear;
  logic                            write_inject;
  logic [KINDS-1:0]                events;
  logic [KINDS-1:0]                flag_clear;
  logic [KINDS-1:0]                count_clear;
  logic [KINDS-1:0]                flags;
  logic [KINDS-1:0][7:0]           counts;
  logic [1:0]                      last_kind;
  logic [BANK_BITS-1:0]            last_bank;
  logic [SET_BITS-1:0]             last_set;
  logic [1:0]                      event_kind;
  logic [INJECT_BITS-1:0]          inject;

  // A write is held for one clk_ctl cycle, two clk cycles, and back-to-back
  // writes hold it longer, so take one pulse in every other cycle.
  assign write_pulse = reg_write & ~write_taken;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_taken <= 1'b0;
    end else begin
      write_taken <= write_pulse;
    end
  end

  // Address decode
  assign write_flags  = write_pulse & (reg_write_addr == REG_ERR_FLAGS) & reg_write_strb[0];
  assign write_clear  = write_pulse & (reg_write_addr == REG_ERR_CLEAR) & reg_write_strb[0];
  assign write_inject = write_pulse & (reg_write_addr == REG_INJECT);

  assign events      = {event_protocol, event_uncorrectable, event_correctable};
  assign flag_clear  = reg_write_data[KINDS-1:0] & {KINDS{write_flags}};
  assign count_clear = reg_write_data[KINDS-1:0] & {KINDS{write_clear}};

  // Flags and saturating counts, an event in a clear cycle counts after it
  always_ff @(posedge clk) begin
    if (reset) begin
      flags  <= '0;
      counts <= '0;
    end else begin
      for (int kind = 0; kind < KINDS; kind++) begin
        flags[kind] <= (flags[kind] & ~flag_clear[kind]) | events[kind];
        if (count_clear[kind]) begin
          counts[kind] <= {7'd0, events[kind]};
        end else if (events[kind] && counts[kind] != 8'hFF) begin
          counts[kind] <= counts[kind] + 8'd1;
        end
      end
    end
  end

  // Last error address, uncorrectable first
  always_comb begin
    if (event_uncorrectable) begin
      event_kind = KIND_UNCORRECTABLE;
    end else if (event_protocol) begin
      event_kind = KIND_PROTOCOL;
    end else begin
      event_kind = KIND_CORRECTABLE;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      last_kind <= '0;
      last_bank <= '0;
      last_set  <= '0;
    end else if (|events) begin
      last_kind <= event_kind;
      last_bank <= event_bank;
      last_set  <= event_set;
    end
  end

  // Fatal stop
  always_ff @(posedge clk) begin
    if (reset) begin
      fatal <= 1'b0;
    end else if (event_fatal) begin
      fatal <= 1'b1;
    end
  end

  // Injection register, a write in the cycle of an injection wins
  always_ff @(posedge clk) begin
    if (reset) begin
      inject <= '0;
    end else begin
      if (inject_applied) begin
        inject[0] <= 1'b0;
      end
      if (write_inject && reg_write_strb[0]) begin
        inject[7:0] <= reg_write_data[7:0];
      end
      if (write_inject && reg_write_strb[1]) begin
        inject[15:8] <= reg_write_data[15:8];
      end
      if (write_inject && reg_write_strb[2]) begin
        inject[INJECT_BITS-1:16] <= reg_write_data[INJECT_BITS-1:16];
      end
    end
  end

  assign inject_armed        = inject[0];
  assign inject_bank         = inject[3:1];
  assign inject_way          = inject[5:4];
  assign inject_bit_a        = inject[11:6];
  assign inject_bit_b        = inject[17:12];
  assign inject_bit_b_enable = inject[18];

  // Register values
  assign status_value    = {29'd0, inject_armed, fatal, clear_busy};
  assign err_flags_value = {29'd0, flags};
  assign err_count_value = {8'd0, counts[2], counts[1], counts[0]};
  assign err_addr_value  = {18'd0, last_kind, 1'b0, last_bank, last_set};
  assign inject_value    = {13'd0, inject};

endmodule
