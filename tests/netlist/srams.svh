// SRAM instances of the block

// pins by fail bit
`define RAM_0(pin) dut.\u_acc/u_acc_a0_b0/u_macro .pin
`define RAM_1(pin) dut.\u_acc/u_acc_a0_b1/u_macro .pin
`define RAM_2(pin) dut.\u_acc/u_acc_a0_b2/u_macro .pin
`define RAM_3(pin) dut.\u_acc/u_acc_a0_b3/u_macro .pin
`define RAM_4(pin) dut.\u_acc/u_acc_a1_b0/u_macro .pin
`define RAM_5(pin) dut.\u_acc/u_acc_a1_b1/u_macro .pin
`define RAM_6(pin) dut.\u_acc/u_acc_a1_b2/u_macro .pin
`define RAM_7(pin) dut.\u_acc/u_acc_a1_b3/u_macro .pin
`define RAM_8(pin) dut.\u_profile/u_prof_b0/u_macro .pin
`define RAM_9(pin) dut.\u_profile/u_prof_b1/u_macro .pin
`define RAM_10(pin) dut.\u_profile/u_prof_b2/u_macro .pin
`define RAM_11(pin) dut.\u_profile/u_prof_b3/u_macro .pin

// one pin of every macro, bit n for fail bit n
`define RAMS_ALL(pin) {`RAM_11(pin), `RAM_10(pin), `RAM_9(pin), `RAM_8(pin), \
  `RAM_7(pin), `RAM_6(pin), `RAM_5(pin), `RAM_4(pin), \
  `RAM_3(pin), `RAM_2(pin), `RAM_1(pin), `RAM_0(pin)}

// one pin of the two-port macros only
`define RAMS_2P(pin) {`RAM_7(pin), `RAM_6(pin), `RAM_5(pin), `RAM_4(pin), \
  `RAM_3(pin), `RAM_2(pin), `RAM_1(pin), `RAM_0(pin)}

// array of the behavioural model inside each macro
`define ARRAY_2P mem_arr
`define ARRAY_1P memory
`define CORE_2P i_SRAM_2P_behavioral_bm_bist
`define CORE_1P i_SRAM_1P_behavioral_bm_bist

localparam int RAM_COUNT = 12;
localparam int RAM_WORDS = 512;
localparam int TWO_PORT_RAMS = 8;
