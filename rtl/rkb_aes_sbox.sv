// ============================================================================
// rkb_aes_sbox.sv -- AES forward S-box, depth-16 circuit
// ============================================================================

// The circuit is the one of Boyar and Peralta, "A Small Depth-16 Circuit for
// the AES S-Box" (2012): a top linear layer, a shared GF(2^4) inversion and a
// bottom linear layer. Signal names follow the paper, where bit 0 is the most
// significant bit of the byte.
module rkb_aes_sbox (
  input  logic [7:0] data_in,
  output logic [7:0] data_out
);

  logic [7:0]  u;
  logic [27:1] t;
  logic [63:1] m;
  logic [29:0] l;
  logic [7:0]  s;

  // paper bit order
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      u[i]            = data_in[7-i];
      data_out[7-i]   = s[i];
    end
  end

  // top linear layer
  assign t[1]  = u[0] ^ u[3];
  assign t[2]  = u[0] ^ u[5];
  assign t[3]  = u[0] ^ u[6];
  assign t[4]  = u[3] ^ u[5];
  assign t[5]  = u[4] ^ u[6];
  assign t[6]  = t[1] ^ t[5];
  assign t[7]  = u[1] ^ u[2];
  assign t[8]  = u[7] ^ t[6];
  assign t[9]  = u[7] ^ t[7];
  assign t[10] = t[6] ^ t[7];
  assign t[11] = u[1] ^ u[5];
  assign t[12] = u[2] ^ u[5];
  assign t[13] = t[3] ^ t[4];
  assign t[14] = t[6] ^ t[11];
  assign t[15] = t[5] ^ t[11];
  assign t[16] = t[5] ^ t[12];
  assign t[17] = t[9] ^ t[16];
  assign t[18] = u[3] ^ u[7];
  assign t[19] = t[7] ^ t[18];
  assign t[20] = t[1] ^ t[19];
  assign t[21] = u[6] ^ u[7];
  assign t[22] = t[7] ^ t[21];
  assign t[23] = t[2] ^ t[22];
  assign t[24] = t[2] ^ t[10];
  assign t[25] = t[20] ^ t[17];
  assign t[26] = t[3] ^ t[16];
  assign t[27] = t[1] ^ t[12];

  // nonlinear middle layer
  assign m[1]  = t[13] & t[6];
  assign m[2]  = t[23] & t[8];
  assign m[3]  = t[14] ^ m[1];
  assign m[4]  = t[19] & u[7];
  assign m[5]  = m[4] ^ m[1];
  assign m[6]  = t[3] & t[16];
  assign m[7]  = t[22] & t[9];
  assign m[8]  = t[26] ^ m[6];
  assign m[9]  = t[20] & t[17];
  assign m[10] = m[9] ^ m[6];
  assign m[11] = t[1] & t[15];
  assign m[12] = t[4] & t[27];
  assign m[13] = m[12] ^ m[11];
  assign m[14] = t[2] & t[10];
  assign m[15] = m[14] ^ m[11];
  assign m[16] = m[3] ^ m[2];
  assign m[17] = m[5] ^ t[24];
  assign m[18] = m[8] ^ m[7];
  assign m[19] = m[10] ^ m[15];
  assign m[20] = m[16] ^ m[13];
  assign m[21] = m[17] ^ m[15];
  assign m[22] = m[18] ^ m[13];
  assign m[23] = m[19] ^ t[25];
  assign m[24] = m[22] ^ m[23];
  assign m[25] = m[22] & m[20];
  assign m[26] = m[21] ^ m[25];
  assign m[27] = m[20] ^ m[21];
  assign m[28] = m[23] ^ m[25];
  assign m[29] = m[28] & m[27];
  assign m[30] = m[26] & m[24];
  assign m[31] = m[20] & m[23];
  assign m[32] = m[27] & m[31];
  assign m[33] = m[27] ^ m[25];
  assign m[34] = m[21] & m[22];
  assign m[35] = m[24] & m[34];
  assign m[36] = m[24] ^ m[25];
  assign m[37] = m[21] ^ m[29];
  assign m[38] = m[32] ^ m[33];
  assign m[39] = m[23] ^ m[30];
  assign m[40] = m[35] ^ m[36];
  assign m[41] = m[38] ^ m[40];
  assign m[42] = m[37] ^ m[39];
  assign m[43] = m[37] ^ m[38];
  assign m[44] = m[39] ^ m[40];
  assign m[45] = m[42] ^ m[41];
  assign m[46] = m[44] & t[6];
  assign m[47] = m[40] & t[8];
  assign m[48] = m[39] & u[7];
  assign m[49] = m[43] & t[16];
  assign m[50] = m[38] & t[9];
  assign m[51] = m[37] & t[17];
  assign m[52] = m[42] & t[15];
  assign m[53] = m[45] & t[27];
  assign m[54] = m[41] & t[10];
  assign m[55] = m[44] & t[13];
  assign m[56] = m[40] & t[23];
  assign m[57] = m[39] & t[19];
  assign m[58] = m[43] & t[3];
  assign m[59] = m[38] & t[22];
  assign m[60] = m[37] & t[20];
  assign m[61] = m[42] & t[1];
  assign m[62] = m[45] & t[4];
  assign m[63] = m[41] & t[2];

  // bottom linear layer
  assign l[0]  = m[61] ^ m[62];
  assign l[1]  = m[50] ^ m[56];
  assign l[2]  = m[46] ^ m[48];
  assign l[3]  = m[47] ^ m[55];
  assign l[4]  = m[54] ^ m[58];
  assign l[5]  = m[49] ^ m[61];
  assign l[6]  = m[62] ^ l[5];
  assign l[7]  = m[46] ^ l[3];
  assign l[8]  = m[51] ^ m[59];
  assign l[9]  = m[52] ^ m[53];
  assign l[10] = m[53] ^ l[4];
  assign l[11] = m[60] ^ l[2];
  assign l[12] = m[48] ^ m[51];
  assign l[13] = m[50] ^ l[0];
  assign l[14] = m[52] ^ m[61];
  assign l[15] = m[55] ^ l[1];
  assign l[16] = m[56] ^ l[0];
  assign l[17] = m[57] ^ l[1];
  assign l[18] = m[58] ^ l[8];
  assign l[19] = m[63] ^ l[4];
  assign l[20] = l[0] ^ l[1];
  assign l[21] = l[1] ^ l[7];
  assign l[22] = l[3] ^ l[12];
  assign l[23] = l[18] ^ l[2];
  assign l[24] = l[15] ^ l[9];
  assign l[25] = l[6] ^ l[10];
  assign l[26] = l[7] ^ l[9];
  assign l[27] = l[8] ^ l[10];
  assign l[28] = l[11] ^ l[14];
  assign l[29] = l[11] ^ l[17];

  // outputs, with the affine constant 0x63 folded in
  assign s[0] = l[6] ^ l[24];
  assign s[1] = ~(l[16] ^ l[26]);
  assign s[2] = ~(l[19] ^ l[28]);
  assign s[3] = l[6] ^ l[21];
  assign s[4] = l[20] ^ l[22];
  assign s[5] = l[25] ^ l[29];
  assign s[6] = ~(l[13] ^ l[27]);
  assign s[7] = ~(l[6] ^ l[23]);

endmodule
