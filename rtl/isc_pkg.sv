// Field arithmetic helpers

package isc_pkg;

  localparam logic [30:0] M31_P = 31'h7fff_ffff;

  // QM31 component slices of a 124-bit value
  localparam int QM31_W = 124;

  // Multiply lanes
  // A four-lane build defines ISC_LANES=4; only 3 and 4 are legal.
`ifndef ISC_LANES
`define ISC_LANES 3
`endif
  localparam int LANES = `ISC_LANES;

  // Product engine issue-to-result cycles
  localparam int PRODUCT_LATENCY = 9;

  // Broadcast beat types
  localparam logic [3:0] BEAT_START = 4'd1;
  localparam logic [3:0] BEAT_WEIGHT = 4'd2;
  localparam logic [3:0] BEAT_RHO = 4'd3;
  localparam logic [3:0] BEAT_CHALLENGE = 4'd4;

  // STATUS.PHASE codes
  localparam logic [2:0] PHASE_IDLE = 3'd0;
  localparam logic [2:0] PHASE_LOAD = 3'd1;
  localparam logic [2:0] PHASE_ACCUMULATE = 3'd2;
  localparam logic [2:0] PHASE_SCALE = 3'd3;
  localparam logic [2:0] PHASE_SUM = 3'd4;
  localparam logic [2:0] PHASE_CHALLENGE = 3'd5;
  localparam logic [2:0] PHASE_FOLD = 3'd6;
  localparam logic [2:0] PHASE_DONE = 3'd7;

  // ERROR bit positions
  localparam int ERR_BCAST_TYPE = 0;
  localparam int ERR_WEIGHT_COUNT = 1;
  localparam int ERR_RHO = 2;
  localparam int ERR_CHALLENGE = 3;
  localparam int ERR_NZ_FORMAT = 4;
  localparam int ERR_TAG_ORDER = 5;
  localparam int ERR_WITNESS_COUNT = 6;
  localparam int ERR_NZ_PHASE = 7;
  localparam int ERR_RSUM_INDEX = 8;
  localparam int ERR_BITS = 9;

  // Add two canonical M31 values
  function automatic logic [30:0] m31_add(input logic [30:0] a, input logic [30:0] b);
    logic [31:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    if (sum[31]) begin
      m31_add = sum[30:0] + 31'd1;
    end else if (sum[30:0] == M31_P) begin
      m31_add = 31'd0;
    end else begin
      m31_add = sum[30:0];
    end
  endfunction

  // Negate a canonical M31 value
  function automatic logic [30:0] m31_neg(input logic [30:0] a);
    if (a == 31'd0) begin
      m31_neg = 31'd0;
    end else begin
      m31_neg = ~a;
    end
  endfunction

  function automatic logic [30:0] m31_sub(input logic [30:0] a, input logic [30:0] b);
    m31_sub = m31_add(a, m31_neg(b));
  endfunction

  function automatic logic [123:0] qm31_add(input logic [123:0] a, input logic [123:0] b);
    qm31_add[30:0] = m31_add(a[30:0], b[30:0]);
    qm31_add[61:31] = m31_add(a[61:31], b[61:31]);
    qm31_add[92:62] = m31_add(a[92:62], b[92:62]);
    qm31_add[123:93] = m31_add(a[123:93], b[123:93]);
  endfunction

  function automatic logic [123:0] qm31_sub(input logic [123:0] a, input logic [123:0] b);
    qm31_sub[30:0] = m31_sub(a[30:0], b[30:0]);
    qm31_sub[61:31] = m31_sub(a[61:31], b[61:31]);
    qm31_sub[92:62] = m31_sub(a[92:62], b[92:62]);
    qm31_sub[123:93] = m31_sub(a[123:93], b[123:93]);
  endfunction

  // Multiply a CM31 value (a + b·i) by 2 + i, the constant of u² = 2 + i
  function automatic logic [61:0] cm31_mul_2_plus_i(input logic [61:0] x);
    logic [30:0] re;
    logic [30:0] im;
    re = x[30:0];
    im = x[61:31];
    cm31_mul_2_plus_i[30:0] = m31_sub(m31_add(re, re), im);
    cm31_mul_2_plus_i[61:31] = m31_add(re, m31_add(im, im));
  endfunction

endpackage
