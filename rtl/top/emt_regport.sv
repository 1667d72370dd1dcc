// Register port on reg_clk. Each request is answered by a one-cycle reg_ack,
// never in two consecutive cycles, and a CMD write is turned into one or two
// insert queue entries. Outside a core reset, reads of the lookup counters
// wait until the first snapshot has arrived after a register reset.
module emt_regport
  import emt_pkg::*;
#(
  localparam int COUNTERS = 5
) (
  input  logic                       reg_clk,
  input  logic                       reg_rst_n,
  input  logic                       scan_en,

  input  logic                       reg_req,
  input  logic                       reg_write,
  input  logic [REG_ADDR_W-1:0]      reg_addr,
  input  logic [31:0]                reg_wdata,
  output logic                       reg_ack,
  output logic [31:0]                reg_rdata,

  output logic                       cmd_valid,
  output logic                       cmd_last,
  output logic [CMD_W-1:0]           cmd_data,
  input  logic [6:0]                 cmd_space,
  input  logic                       cmd_flushing,
  input  logic [15:0]                cmd_pushed,
  input  logic [15:0]                cmd_completed,
  input  logic [18:0]                cmd_result,
  input  logic [3:0]                 cmd_status,
  input  logic [SLOT_W-1:0]          raw_rdata,

  input  logic [COUNTERS-1:0][31:0]  count_value,
  input  logic                       count_ready,

  output logic                       mask_hit_error
);

  localparam int RAW_ADDRESS_W = RAW_BANK_LSB + 2;

  typedef enum logic [1:0] {
    IDLE,
    PUSH_DATA,
    PUSH_WAIT,
    PUSH_ACK
  } state_e;

  state_e            state;
  logic [31:0]       key_word [3];
  logic [31:0]       raw_word [4];
  logic [6:0]        sticky;
  logic [31:0]       write_word;
  logic [2:0]        key_select;
  logic [3:0]        raw_select;
  logic [2:0]        key_clk;
  logic [3:0]        raw_clk;

  logic              new_access;
  logic              counter_access;
  logic              respond;
  logic              write_access;
  logic              read_access;
  logic              cmd_access;
  logic [3:0]        opcode;
  logic              opcode_known;
  logic              raw_write;
  logic              room;
  logic              push;
  logic              refuse_opcode;
  logic              refuse_flush;
  logic              refuse_full;
  logic [6:0]        sticky_set;
  logic [6:0]        sticky_clear;
  logic [CMD_W-1:0]  first_entry;
  logic [31:0]       read_value;

  // access decode
  assign new_access = reg_req && !reg_ack && (state == IDLE);
  assign counter_access = (reg_addr >= REG_ADDR_W'(REG_ERR_CORRECTED)) && (reg_addr <= REG_ADDR_W'(REG_HITS));
  assign respond = new_access && (reg_write || !counter_access || count_ready);
  assign write_access = respond && reg_write;
  assign read_access = respond && !reg_write;
  assign cmd_access = write_access && (reg_addr == REG_ADDR_W'(REG_CMD));

  // command checks
  assign opcode = reg_wdata[31:28];
  assign opcode_known = (opcode == CMD_INSERT) || (opcode == CMD_CLEAR) || (opcode == CMD_RAW_READ) || (opcode == CMD_RAW_WRITE);
  assign raw_write = (opcode == CMD_RAW_WRITE);
  assign room = raw_write ? (cmd_space >= 7'd2) : (cmd_space >= 7'd1);
  assign push = cmd_access && opcode_known && !cmd_flushing && room;
  assign refuse_opcode = cmd_access && !opcode_known;
  assign refuse_flush = cmd_access && opcode_known && cmd_flushing;
  assign refuse_full = cmd_access && opcode_known && !cmd_flushing && !room;

  always_comb begin
    first_entry = '0;
    first_entry[CMD_W-1:CMD_OPCODE_LSB] = opcode;
    if (opcode == CMD_INSERT) begin
      first_entry[KEY_W-1:0] = {key_word[2], key_word[1], key_word[0]};
      first_entry[KEY_W+RESULT_W-1:KEY_W] = reg_wdata[RESULT_W-1:0];
    end else if (opcode != CMD_CLEAR) begin
      first_entry[RAW_ADDRESS_W-1:0] = reg_wdata[RAW_ADDRESS_W-1:0];
    end
  end

  // sequence and acknowledge
  // A CMD write is acknowledged one cycle after the frontend has taken its
  // last entry, so that the next push is checked against a cmd_space that
  // already counts this command.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      state <= IDLE;
      reg_ack <= 1'b0;
      cmd_valid <= 1'b0;
      cmd_last <= 1'b0;
    end else begin
      reg_ack <= (respond && !push) || (state == PUSH_ACK);
      cmd_valid <= push || (state == PUSH_DATA);
      cmd_last <= (push && !raw_write) || (state == PUSH_DATA);
      case (state)
        IDLE: begin
          if (push) begin
            state <= raw_write ? PUSH_DATA : PUSH_WAIT;
          end
        end
        PUSH_DATA: state <= PUSH_WAIT;
        PUSH_WAIT: state <= PUSH_ACK;
        default: state <= IDLE;
      endcase
    end
  end

  // queue entry, qualified by cmd_valid
  always_ff @(posedge reg_clk) begin
    if (push) begin
      cmd_data <= first_entry;
    end else if (state == PUSH_DATA) begin
      cmd_data <= {raw_word[3], raw_word[2], raw_word[1], raw_word[0]};
    end
  end

  // write stage for KEY and RAW_WDATA
  // A write lands in its word one cycle after the access, so that the word
  // clocks open on flops and not on the port's pins. The next access comes
  // two cycles after this one at the earliest and then sees the new word.
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      key_select <= '0;
      raw_select <= '0;
    end else begin
      for (int j = 0; j < 3; j++) begin
        key_select[j] <= write_access && (reg_addr == REG_ADDR_W'(REG_KEY0 + j));
      end
      for (int j = 0; j < 4; j++) begin
        raw_select[j] <= write_access && (reg_addr == REG_ADDR_W'(REG_RAW_WDATA0 + j));
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    write_word <= reg_wdata;
  end

  // key words, one clock gate each
  // The gate opens only on reset or a write of the word, so the word needs no hold path.
  for (genvar j = 0; j < 3; j++) begin : g_key
    logic [31:0] word;

    emt_clock_gate u_key_gate (
      .clk         (reg_clk),
      .enable      (!reg_rst_n || key_select[j]),
      .test_enable (scan_en),
      .gated_clk   (key_clk[j])
    );

    always_ff @(posedge key_clk[j]) begin
      if (!reg_rst_n) begin
        word <= '0;
      end else begin
        word <= write_word;
      end
    end

    assign key_word[j] = word;
  end

  // raw write words, one clock gate each
  for (genvar j = 0; j < 4; j++) begin : g_raw
    logic [31:0] word;

    emt_clock_gate u_raw_gate (
      .clk         (reg_clk),
      .enable      (!reg_rst_n || raw_select[j]),
      .test_enable (scan_en),
      .gated_clk   (raw_clk[j])
    );

    always_ff @(posedge raw_clk[j]) begin
      if (!reg_rst_n) begin
        word <= '0;
      end else begin
        word <= write_word;
      end
    end

    assign raw_word[j] = word;
  end

  // sticky status
  assign sticky_set = {refuse_opcode, refuse_flush, refuse_full, cmd_status};
  assign sticky_clear = (write_access && reg_addr == REG_ADDR_W'(REG_STATUS)) ? reg_wdata[6:0] : 7'd0;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      sticky <= '0;
    end else begin
      sticky <= (sticky & ~sticky_clear) | sticky_set;
    end
  end

  // CONTROL
  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      mask_hit_error <= 1'b0;
    end else if (write_access && reg_addr == REG_ADDR_W'(REG_CONTROL)) begin
      mask_hit_error <= reg_wdata[0];
    end
  end

  // read data
  always_comb begin
    case (reg_addr)
      REG_ADDR_W'(REG_KEY0):              read_value = key_word[0];
      REG_ADDR_W'(REG_KEY1):              read_value = key_word[1];
      REG_ADDR_W'(REG_KEY2):              read_value = key_word[2];
      REG_ADDR_W'(REG_RAW_WDATA0):        read_value = raw_word[0];
      REG_ADDR_W'(REG_RAW_WDATA0 + 1):    read_value = raw_word[1];
      REG_ADDR_W'(REG_RAW_WDATA0 + 2):    read_value = raw_word[2];
      REG_ADDR_W'(REG_RAW_WDATA0 + 3):    read_value = raw_word[3];
      REG_ADDR_W'(REG_RAW_RDATA0):        read_value = raw_rdata[31:0];
      REG_ADDR_W'(REG_RAW_RDATA0 + 1):    read_value = raw_rdata[63:32];
      REG_ADDR_W'(REG_RAW_RDATA0 + 2):    read_value = raw_rdata[95:64];
      REG_ADDR_W'(REG_RAW_RDATA0 + 3):    read_value = raw_rdata[127:96];
      REG_ADDR_W'(REG_PUSHED):            read_value = {16'd0, cmd_pushed};
      REG_ADDR_W'(REG_COMPLETED):         read_value = {16'd0, cmd_completed};
      REG_ADDR_W'(REG_STATUS):            read_value = {9'd0, cmd_space, 7'd0, cmd_flushing, 1'b0, sticky};
      REG_ADDR_W'(REG_LAST_RESULT):       read_value = {cmd_result[18:3], 13'd0, cmd_result[2:0]};
      REG_ADDR_W'(REG_ERR_CORRECTED):     read_value = count_value[0];
      REG_ADDR_W'(REG_ERR_UNCORRECTABLE): read_value = count_value[1];
      REG_ADDR_W'(REG_ERR_PARITY):        read_value = count_value[2];
      REG_ADDR_W'(REG_LOOKUPS):           read_value = count_value[3];
      REG_ADDR_W'(REG_HITS):              read_value = count_value[4];
      REG_ADDR_W'(REG_CONTROL):           read_value = {31'd0, mask_hit_error};
      default:                            read_value = '0;
    endcase
  end

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= read_access ? read_value : '0;
    end
  end

  // checks, armed once a reset has come and gone
  logic checks_on;

  emt_check_arm u_check_arm (.clk(reg_clk), .rst_n(reg_rst_n), .armed(checks_on));

  // access and push gating
  regport_quiet_in_reset : assert property (@(posedge reg_clk) disable iff (!checks_on) !reg_rst_n |=> !reg_ack && !cmd_valid);
  regport_no_push_in_flush : assert property (@(posedge reg_clk) disable iff (!checks_on || !reg_rst_n) push |-> !cmd_flushing);

endmodule
