// Tag compare, way choice and edited tag word of the operation in the compare stage.
module rac_bank_compare
  import rac_pkg::*;
(
  input  logic [255:0]          read_word,      // tag macro output
  input  logic [255:0]          written_word,   // the word the write stage writes now
  input  logic                  forward,
  input  logic [TAG_BITS-1:0]   tag,
  input  logic [PID_BITS-1:0]   pid,
  input  logic [KEY_BITS-1:0]   key,
  input  logic                  sweep,
  input  logic                  clear,
  input  logic                  lane_write,
  input  logic [1:0]            clear_way,
  input  logic [1:0]            victim,
  input  logic [2:0]            lane,
  input  logic [31:0]           lane_data,
  output logic                  hit,
  output logic [1:0]            way,
  output logic [255:0]          edited,         // a fill's entry is placed in the write stage
  output logic [31:0]           lane_word
);

  // TAG WORD FIELDS
  localparam int PID_LSB   = 34;
  localparam int KEY_LSB   = 46;
  localparam int VALID_BIT = 58;

  logic [255:0]    word;
  logic [WAYS-1:0] valid;
  logic [WAYS-1:0] owner;
  logic [WAYS-1:0] match;
  logic [WAYS-1:0] kill;
  logic [1:0]      hit_way;
  logic [1:0]      free_way;

  assign word = forward ? written_word : read_word;

  // PER-WAY COMPARE
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      valid[w] = word[64*w + VALID_BIT];
      owner[w] = valid[w] && word[64*w + PID_LSB +: PID_BITS] == pid
                          && word[64*w + KEY_LSB +: KEY_BITS] == key;
      match[w] = owner[w] && word[64*w +: TAG_BITS] == tag;
    end
  end

  // WAY CHOICE
  // The line's own way first, so that a line is never held twice, then the
  // lowest free way, then the pseudo-LRU victim.
  assign hit     = |match;
  assign hit_way = {match[2] || match[3], match[1] || match[3]};

  always_comb begin
    if (!valid[0])
      free_way = 2'd0;
    else if (!valid[1])
      free_way = 2'd1;
    else if (!valid[2])
      free_way = 2'd2;
    else
      free_way = 2'd3;
  end

  assign way = hit ? hit_way : !(&valid) ? free_way : victim;

  // EDITED WORD
  always_comb begin
    edited = word;
    for (int l = 0; l < 8; l++) begin
      if (lane_write && lane == 3'(l))
        edited[32*l +: 32] = lane_data;
    end
    for (int w = 0; w < WAYS; w++) begin
      kill[w] = sweep && owner[w] || clear && match[w] && clear_way == 2'(w);
      if (kill[w])
        edited[64*w + VALID_BIT] = 1'b0;
    end
  end

  always_comb begin
    lane_word = '0;
    for (int l = 0; l < 8; l++) begin
      if (lane == 3'(l))
        lane_word = word[32*l +: 32];
    end
  end

endmodule
