// Profile layout of the staging registers and the bank.
package profile_pkg;

  // Packed in STAGE word order: start_freq holds bits 47:0 as STAGE0 and
  // STAGE1 do. Mode bits 7:6 have no effect and stay in the register
  // staging, so the bank holds 198 bits an entry.
  typedef struct packed {
    logic        hold;
    logic        restart;
    logic [2:0]  next_profile;
    logic        triangular;
    logic [31:0] phase_offset;
    logic [15:0] amplitude;
    logic [23:0] dwell;
    logic [23:0] ramp_len;
    logic [47:0] rate;
    logic [47:0] start_freq;
  } profile_t;

endpackage
