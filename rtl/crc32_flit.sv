module crc32_flit
  import d2d_pkg::*;
(
  input  logic [31:0]  crc_in,
  input  logic [511:0] data,
  output logic [31:0]  crc_out
);

  localparam int INPUTS = 512 + 32;

  typedef logic [31:0][INPUTS-1:0] term_list_t;

  // each output bit as the set of inputs it sums, from the bit-serial update
  // fed data bit 511 first; inputs are {crc_in, data}
  function automatic term_list_t crc_terms();
    term_list_t crc;
    logic [INPUTS-1:0] feedback;
    for (int k = 0; k < 32; k++) begin
      crc[k] = INPUTS'(1) << (512 + k);
    end
    for (int i = 511; i >= 0; i--) begin
      feedback = crc[31] ^ (INPUTS'(1) << i);
      for (int k = 31; k > 0; k--) begin
        crc[k] = crc[k-1] ^ (CRC_POLY[k] ? feedback : '0);
      end
      crc[0] = CRC_POLY[0] ? feedback : '0;
    end
    return crc;
  endfunction

  localparam term_list_t TERMS = crc_terms();

  for (genvar k = 0; k < 32; k++) begin : g_bit
    assign crc_out[k] = ^({crc_in, data} & TERMS[k]);
  end

endmodule
