// Back-end control word
package ps_back_pkg;

  localparam int BE_CTRL_W = 15;

  typedef struct packed {
    logic       bank_read;
    logic       bank;
    logic [5:0] step;
    logic       word_valid;
    logic [3:0] word;
    logic       first_step;
    logic       last_step;
  } be_ctrl_t;

endpackage
