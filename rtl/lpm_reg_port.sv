// ============================================================================
// lpm_reg_port.sv        management registers and command handshake
// ============================================================================

module lpm_reg_port #(
  parameter int ENTRIES = 768
) (
  input  logic        mgmt_clk,
  input  logic        srst_n,
  input  logic        arst_n,
  input  logic        scan_en,
  input  logic        core_running,
  output logic        core_reset_flag,

  // register port
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // command to the core
  output logic        command_request,
  output logic        command_tag,
  output logic [1:0]  command_opcode,
  output logic [31:0] command_prefix,
  output logic [5:0]  command_length,
  output logic [9:0]  command_entry,
  output logic [15:0] command_pointer,

  // completion from the core
  input  logic        core_busy,
  input  logic        core_done,
  input  logic        core_tag,
  input  logic [3:0]  core_status,
  input  logic [9:0]  core_entry,
  input  logic        core_valid,
  input  logic [15:0] core_pointer
);

  localparam logic [7:0]  ID_ADDRESS      = 8'h00;
  localparam logic [7:0]  PREFIX_ADDRESS  = 8'h04;
  localparam logic [7:0]  LENGTH_ADDRESS  = 8'h08;
  localparam logic [7:0]  ENTRY_ADDRESS   = 8'h0C;
  localparam logic [7:0]  POINTER_ADDRESS = 8'h10;
  localparam logic [7:0]  COMMAND_ADDRESS = 8'h14;
  localparam logic [7:0]  RESULT_ADDRESS  = 8'h18;
  localparam logic [7:0]  CONTROL_ADDRESS = 8'h1C;

  localparam logic [3:0]  REVISION        = 4'd1;   // 1.2: miss pointer
  localparam logic [31:0] ID_VALUE        = {16'h4C50, REVISION, 2'd0, 10'(ENTRIES)};
  localparam logic [3:0]  ABORTED         = 4'd4;
  localparam logic [31:0] STALE_WORD      = 32'd5;

  // From IDLE each next state differs in one bit, so that a request whose
  // access term arst_n cuts as it is sampled leaves the state in IDLE or in
  // its one next state, never in a third.
  typedef enum logic [1:0] {
    IDLE      = 2'b00,
    LAUNCH    = 2'b01,
    WAIT_DONE = 2'b11,
    ACK       = 2'b10
  } state_t;

  logic [2:0]  core_sync;
  logic        busy_sync;
  logic        done_sync;
  logic        tag_sync;
  state_t      state_q;
  state_t      state_next;
  logic        ack_q;
  logic        stale_q;
  logic [2:0]  settle_q;
  logic        core_reset_q;
  logic        access;
  logic        abort;
  logic        launch;
  logic        complete;
  logic        result_load;
  logic [31:0] response;
  logic [31:0] read_data;
  logic [31:0] result_word;
  logic        prefix_clk;
  logic        length_clk;
  logic        entry_clk;
  logic        pointer_clk;
  logic        result_clk;
  logic        rdata_clk;
  logic        command_clk;
  logic [31:0] prefix_q;
  logic [5:0]  length_q;
  logic [9:0]  entry_q;
  logic [15:0] pointer_q;
  logic [3:0]  result_status_q;
  logic [9:0]  result_entry_q;
  logic        result_valid_q;
  logic [15:0] result_pointer_q;

  lpm_sync #(
    .WIDTH (3)
  ) u_core_sync (
    .clk      (mgmt_clk),
    .data_in  ({core_busy, core_done, core_tag}),
    .data_out (core_sync)
  );

  assign busy_sync = core_sync[2];
  assign done_sync = core_sync[1];
  assign tag_sync  = core_sync[0];

  // ==========================================================================
  // Port sequencer
  // ==========================================================================

  // The port takes no request from the fall of mgmt_rst_n on. arst_n is low
  // from the fall; srst_n reaches the registers only at the third edge.
  assign access = arst_n & srst_n & (state_q == IDLE) & reg_req & !stale_q;
  assign abort  = core_reset_q | !core_running;

  always_comb begin
    state_next  = state_q;
    launch      = 1'b0;
    complete    = 1'b0;
    result_load = 1'b0;
    response    = read_data;
    case (state_q)
      IDLE: begin
        if (reg_req & stale_q) begin
          state_next = ACK;
          response   = STALE_WORD;
        end else if (access & reg_write & (reg_addr == COMMAND_ADDRESS)) begin
          state_next = LAUNCH;
        end else if (access) begin
          state_next = ACK;
          response   = reg_write ? '0 : read_data;
        end
      end
      LAUNCH: begin
        if (abort) begin
          state_next  = ACK;
          result_load = 1'b1;
        end else if (!busy_sync & !done_sync & settle_q[2]) begin
          state_next = WAIT_DONE;
          launch     = 1'b1;
        end
      end
      WAIT_DONE: begin
        if (abort) begin
          state_next  = ACK;
          result_load = 1'b1;
        end else if (done_sync & (tag_sync == command_tag)) begin
          state_next  = ACK;
          complete    = 1'b1;
          result_load = 1'b1;
        end
      end
      ACK: begin
        if (!reg_req)
          state_next = IDLE;
      end
    endcase
    if (result_load)
      response = complete ? {core_pointer, 1'b0, core_valid, core_entry, core_status} : {28'd0, ABORTED};
  end

  // The command tag only alternates, which is safe while clk is at least twice mgmt_clk.
  always_ff @(posedge mgmt_clk) begin
    if (!srst_n) begin
      state_q         <= IDLE;
      ack_q           <= 1'b0;
      settle_q        <= '0;
      command_request <= 1'b0;
      command_tag     <= 1'b0;
    end else begin
      state_q         <= state_next;
      ack_q           <= state_next == ACK;
      settle_q        <= settle_q + {2'd0, !settle_q[2]};
      command_request <= state_next == WAIT_DONE;
      command_tag     <= command_tag ^ launch;
    end
  end

  // After a short reset arst_n can release before srst_n has cleared ack_q,
  // so both levels gate the acknowledge.
  assign reg_ack = ack_q & arst_n & srst_n;

  // A request already high in reset is answered STALE and has no effect.
  always_ff @(posedge mgmt_clk) begin
    if (!srst_n)
      stale_q <= reg_req;
    else if (!reg_req)
      stale_q <= 1'b0;
  end

  // Core reset flag: set while the core is seen in reset, kept through a
  // management reset, cleared by software only once the core runs again.
  always_ff @(posedge mgmt_clk) begin
    if (!core_running)
      core_reset_q <= 1'b1;
    else if (access & reg_write & (reg_addr == CONTROL_ADDRESS) & reg_wdata[0])
      core_reset_q <= 1'b0;
  end

  assign core_reset_flag = core_reset_q;

  // ==========================================================================
  // Software registers
  // ==========================================================================

  lpm_clock_gate u_prefix_gate (
    .clk       (mgmt_clk),
    .enable    (!srst_n | (access & reg_write & (reg_addr == PREFIX_ADDRESS))),
    .scan_en   (scan_en),
    .gated_clk (prefix_clk)
  );

  lpm_clock_gate u_length_gate (
    .clk       (mgmt_clk),
    .enable    (!srst_n | (access & reg_write & (reg_addr == LENGTH_ADDRESS))),
    .scan_en   (scan_en),
    .gated_clk (length_clk)
  );

  lpm_clock_gate u_entry_gate (
    .clk       (mgmt_clk),
    .enable    (!srst_n | (access & reg_write & (reg_addr == ENTRY_ADDRESS))),
    .scan_en   (scan_en),
    .gated_clk (entry_clk)
  );

  lpm_clock_gate u_pointer_gate (
    .clk       (mgmt_clk),
    .enable    (!srst_n | (access & reg_write & (reg_addr == POINTER_ADDRESS))),
    .scan_en   (scan_en),
    .gated_clk (pointer_clk)
  );

  always_ff @(posedge prefix_clk) begin
    prefix_q <= {32{srst_n}} & reg_wdata;
  end

  always_ff @(posedge length_clk) begin
    length_q <= {6{srst_n}} & reg_wdata[5:0];
  end

  always_ff @(posedge entry_clk) begin
    entry_q <= {10{srst_n}} & reg_wdata[9:0];
  end

  always_ff @(posedge pointer_clk) begin
    pointer_q <= {16{srst_n}} & reg_wdata[15:0];
  end

  // result of the last command
  lpm_clock_gate u_result_gate (
    .clk       (mgmt_clk),
    .enable    (!srst_n | result_load),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (!srst_n) begin
      result_status_q  <= '0;
      result_entry_q   <= '0;
      result_valid_q   <= 1'b0;
      result_pointer_q <= '0;
    end else begin
      result_status_q  <= response[3:0];
      result_entry_q   <= response[13:4];
      result_valid_q   <= response[14];
      result_pointer_q <= response[31:16];
    end
  end

  assign result_word = {result_pointer_q, 1'b0, result_valid_q, result_entry_q, result_status_q};

  // read data
  always_comb begin
    case (reg_addr)
      ID_ADDRESS:      read_data = ID_VALUE;
      PREFIX_ADDRESS:  read_data = prefix_q;
      LENGTH_ADDRESS:  read_data = {26'd0, length_q};
      ENTRY_ADDRESS:   read_data = {22'd0, entry_q};
      POINTER_ADDRESS: read_data = {16'd0, pointer_q};
      RESULT_ADDRESS:  read_data = result_word;
      CONTROL_ADDRESS: read_data = {31'd0, core_reset_q};
      default:         read_data = '0;
    endcase
  end

  lpm_clock_gate u_rdata_gate (
    .clk       (mgmt_clk),
    .enable    (!srst_n | ((state_next == ACK) & (state_q != ACK))),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    reg_rdata <= {32{srst_n}} & response;
  end

  // ==========================================================================
  // Command crossing registers
  // ==========================================================================

  // Loaded only at launch and never reset, so that a management reset cannot
  // change what the core copies.
  lpm_clock_gate u_command_gate (
    .clk       (mgmt_clk),
    .enable    (launch),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command_opcode  <= reg_wdata[1:0];
    command_prefix  <= prefix_q;
    command_length  <= length_q;
    command_entry   <= entry_q;
    command_pointer <= pointer_q;
  end

endmodule
