// Antalya-CWE shared sizes and field positions
package cwe_pkg;

  // slice sizing
  localparam int LANES = 8;
  localparam int SLICES = 8;
  localparam int SAMPLE_BITS = 10;
  localparam int RESIDUAL_BITS = 11;
  localparam int BEATS_PER_BLOCK = 128;
  localparam int WORD_BITS = 192;

  // scan chains
  localparam int SLICE_CHAINS = 16;
  localparam int TOP_CHAINS = 32;
  localparam int SCAN_CHAINS = SLICES * SLICE_CHAINS + TOP_CHAINS;

  // prediction beat: pred<N>_data
  localparam int PRED_BITS = 260;
  localparam int SRC_LSB = 0;
  localparam int PRED0_LSB = 80;
  localparam int PRED1_LSB = 160;
  localparam int QUADS_LSB = 240;
  localparam int CTX_LSB = 243;
  localparam int ID_LSB = 247;

  localparam int QUADS_BITS = 3;
  localparam int CTX_BITS = 4;
  localparam int ID_BITS = 13;

  // slice to top: sums of one pass one (one or two quadrants)
  localparam int SUM_BITS = 32;
  localparam int POOL_BITS = 35;
  localparam int SUMREQ_BITS = 117;
  localparam int SUMREQ_S00_LSB = 0;
  localparam int SUMREQ_S11_LSB = 32;
  localparam int SUMREQ_S01_LSB = 64;
  localparam int SUMREQ_TWO_LSB = 96;
  localparam int SUMREQ_QUADS_LSB = 97;
  localparam int SUMREQ_CTX_LSB = 100;
  localparam int SUMREQ_ID_LSB = 104;

  // top to slice: chosen weight
  localparam int INDEX_BITS = 3;
  localparam int WEIGHT_BITS = 5;
  localparam int MAX_WEIGHT = 16;

  // slice to top: Hadamard cost of one or two quadrants
  localparam int SLICE_COST_BITS = 24;
  localparam int COSTREQ_BITS = 49;
  localparam int COSTREQ_COST_LSB = 0;
  localparam int COSTREQ_TWO_LSB = 24;
  localparam int COSTREQ_QUADS_LSB = 25;
  localparam int COSTREQ_ID_LSB = 28;
  localparam int COSTREQ_INDEX_LSB = 41;
  localparam int COSTREQ_WEIGHT_LSB = 44;

  // result port: res_data
  localparam int RES_BITS = 64;
  localparam int COST_BITS = 28;
  localparam int RES_COST_LSB = 0;
  localparam int RES_WEIGHT_LSB = 28;
  localparam int RES_INDEX_LSB = 33;
  localparam int RES_ID_LSB = 36;
  localparam int RES_QUADS_LSB = 49;
  localparam int RES_USED_BITS = 52;

  // evaluator
  localparam int LAMBDA_BITS = 24;
  localparam int RATE_BITS = 8;
  localparam int CONTEXTS = 16;
  localparam int INDICES = 8;
  localparam int POOL_ENTRIES = 8;

  // recon pass-through
  localparam int RECON_BITS = 512;

  // AXI4-Lite
  localparam int AXI_ADDR_BITS = 12;
  localparam int AXI_DATA_BITS = 32;

endpackage
