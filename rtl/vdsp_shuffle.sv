// Result word assembly and shuffle-exchange of the write path.
module vdsp_shuffle
  import vdsp_pkg::*;
#(
  parameter int SLICES = 16
) (
  /* verilator lint_off UNUSEDSIGNAL */
  // Only class, write-path mode, output word and the ACS part are read here
  input  op_ctl_t           ctl_sx,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0][15:0] result,      // formatted result of slot t
  output logic [255:0]      write_data,  // V[b] in bits 32b+31:32b
  output logic [31:0]       out_data     // V[outw]
);

  // RESULT WORDS
  // Below sixteen slices ACS runs on the slots below its bound, and the slots above take the
  // decisions of the slot eight lower. A complex MAC group that is not complete takes the
  // results of the group two lower.
  localparam int BOUND = acs_bound(SLICES);

  logic [7:0][31:0] word;
  logic [31:0]      decisions;

  for (genvar slot = 0; slot < 16; slot++) begin : g_decision
    localparam int SOURCE = (slot < BOUND) ? slot : slot - 8;

    if (BOUND == 11) begin : g_third
      // Part 3 and butterfly 32 of part 2 do no work, and their decisions are zero.
      logic [1:0] part;  // 2h + q
      logic       idle;

      assign part = {ctl_sx.sub, ctl_sx.add};
      assign idle = part == 2'd3 || (SOURCE + 2 * BOUND >= 32 && part == 2'd2);
      assign decisions[2*slot +: 2] = idle ? 2'b00 : result[SOURCE][1:0];
    end else begin : g_repeat
      assign decisions[2*slot +: 2] = result[SOURCE][1:0];
    end
  end

  for (genvar index = 0; index < 8; index++) begin : g_word
    localparam int GROUP = (index % 4 < SLICES / 4) ? index % 4 : index % 4 - 2;

    always_comb begin
      case (ctl_sx.cls)
        CL_CMAC: word[index] = {result[4*GROUP + 2], result[4*GROUP]};
        CL_ACS:  word[index] = decisions;
        default: word[index] = {result[2*index + 1], result[2*index]};
      endcase
    end
  end

  // WRITE-PATH MODE
  logic [7:0][31:0] bank_word;

  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    localparam logic [2:0] B = 3'(bank);
    localparam logic [2:0] SHUFFLED = {B[0], B[2], B[1]};
    localparam logic [2:0] UNSHUFFLED = {B[1], B[0], B[2]};
    localparam logic [2:0] EXCHANGED = B ^ 3'd1;

    always_comb begin
      case (ctl_sx.sx)
        SX_SHUFFLE:   bank_word[bank] = word[SHUFFLED];
        SX_UNSHUFFLE: bank_word[bank] = word[UNSHUFFLED];
        SX_EXCHANGE:  bank_word[bank] = word[EXCHANGED];
        default:      bank_word[bank] = word[B];
      endcase
    end
  end

  // The output word is taken from W directly, one mux level earlier than V.
  logic [2:0] out_word;

  always_comb begin
    case (ctl_sx.sx)
      SX_SHUFFLE:   out_word = {ctl_sx.outw[0], ctl_sx.outw[2], ctl_sx.outw[1]};
      SX_UNSHUFFLE: out_word = {ctl_sx.outw[1], ctl_sx.outw[0], ctl_sx.outw[2]};
      SX_EXCHANGE:  out_word = ctl_sx.outw ^ 3'd1;
      default:      out_word = ctl_sx.outw;
    endcase
  end

  assign write_data = bank_word;
  assign out_data = word[out_word];

endmodule
