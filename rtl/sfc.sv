// Subfield coder top level: pixel path, corrector, plane writer, control and test.
module sfc #(
  parameter int WINDOW_COLUMNS = 13  // odd, 13 to 25; sets the clamp and the size
) (
  // PIXEL DOMAIN
  input  logic        clk_px,
  input  logic        rst_px_n,

  input  logic        px_valid,
  output logic        px_ready,
  input  logic [23:0] px_data,
  input  logic        px_sof,
  input  logic        px_eol,
  input  logic        px_eof,

  input  logic        mv_valid,
  output logic        mv_ready,
  input  logic [15:0] mv_data,
  input  logic        mv_sof,

  output logic        pw_valid,
  input  logic        pw_ready,
  output logic [63:0] pw_data,
  output logic [5:0]  pw_plane,
  output logic [9:0]  pw_line,
  output logic [3:0]  pw_word,

  output logic [31:0] cfg_word,
  output logic        cfg_valid,

  // BUS DOMAIN
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [15:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [2:0]  ahb_hburst,
  input  logic [3:0]  ahb_hprot,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic [31:0] ahb_hrdata,

  // TEST
  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        trst_n,

  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  localparam int WIDE = 12;
  localparam int NARROW = 2;

  // Scan chains are stitched after placement
  assign scan_out = 8'd0;

  // RESETS
  logic px_rst;         // synchronised rst_px_n
  logic mbist_hold;
  logic mbist_busy;
  logic func_rst;       // pixel datapath reset, also held during MBIST

  sfc_reset_sync u_px_reset (
    .clk       (clk_px),
    .rst_n_in  (rst_px_n),
    .scan_mode (scan_mode),
    .rst       (px_rst)
  );

  assign func_rst = px_rst | mbist_hold;

  // PORT READY
  // The ready registers clear at the first edge of a reset, one cycle after
  // the logic behind them enters it, so the reset register also masks them.
  // No transfer is then taken in a cycle in which that logic is in reset.
  logic pixel_ready;
  logic vector_ready;

  assign px_ready = pixel_ready & ~func_rst;
  assign mv_ready = vector_ready & ~func_rst;

  // MACRO FUNCTIONAL PORTS
  logic [WIDE-1:0]      wide_men;
  logic [WIDE-1:0]      wide_wen;
  logic [WIDE-1:0]      wide_ren;
  logic [WIDE*9-1:0]    wide_addr;
  logic [WIDE*64-1:0]   wide_din;
  logic [WIDE*64-1:0]   wide_bm;
  logic [WIDE*64-1:0]   wide_dout;

  logic [NARROW-1:0]    narrow_men;
  logic [NARROW-1:0]    narrow_wen;
  logic [NARROW-1:0]    narrow_ren;
  logic [NARROW*8-1:0]  narrow_addr;
  logic [NARROW*16-1:0] narrow_din;
  logic [NARROW*16-1:0] narrow_bm;
  logic [NARROW*16-1:0] narrow_dout;

  // MACRO BIST PORTS
  logic [WIDE-1:0]      bist_en;
  logic [WIDE-1:0]      bist_men;
  logic [WIDE-1:0]      bist_wen;
  logic [WIDE-1:0]      bist_ren;
  logic [WIDE*9-1:0]    bist_addr;
  logic [WIDE-1:0]      bist_background;

  logic [NARROW-1:0]    nbist_en;
  logic [NARROW-1:0]    nbist_men;
  logic [NARROW-1:0]    nbist_wen;
  logic [NARROW-1:0]    nbist_ren;
  logic [NARROW*8-1:0]  nbist_addr;
  logic [NARROW-1:0]    nbist_background;

  // PIXEL INPUT
  logic        pix_valid;
  logic [23:0] pix_data;
  logic [9:0]  pix_x;
  logic [9:0]  pix_y;
  logic        pix_sol;
  logic        pix_eol;
  logic        pix_first_line;
  logic        pix_eof;
  logic        frame_start;
  logic        frame_end;
  logic [9:0]  frame_lines;

  logic        pw_half_free;
  logic        corr_done;
  logic        vec_synced;
  logic        vec_row_ready;
  logic [6:0]  want_row;
  logic        want_frame;
  logic        budget_ready;

  sfc_pixel_in u_pixel_in (
    .clk            (clk_px),
    .rst            (func_rst),
    .px_valid       (px_valid),
    .px_ready       (pixel_ready),
    .px_data        (px_data),
    .px_sof         (px_sof),
    .px_eol         (px_eol),
    .px_eof         (px_eof),
    .pix_valid      (pix_valid),
    .pix_data       (pix_data),
    .pix_x          (pix_x),
    .pix_y          (pix_y),
    .pix_sol        (pix_sol),
    .pix_eol        (pix_eol),
    .pix_first_line (pix_first_line),
    .pix_eof        (pix_eof),
    .frame_start    (frame_start),
    .frame_end      (frame_end),
    .lines          (frame_lines),
    .pw_half_free   (pw_half_free),
    .corr_done      (corr_done),
    .vec_synced     (vec_synced),
    .vec_row_ready  (vec_row_ready),
    .want_row       (want_row),
    .want_frame     (want_frame),
    .budget_ready   (budget_ready)
  );

  // FRAME BUDGET
  logic [1:0]      page;
  logic [14*8-1:0] centers;
  logic [3:0]      count;

  logic [23:0]       set_frame_time;
  logic [15:0]       set_line_time;
  logic [27:0]       set_thresholds;
  logic [4*24-1:0]   set_sustain;
  logic [4*4-1:0]    set_counts;
  logic [4*14*8-1:0] set_centers;
  logic              commit_req;
  logic              commit_ack;
  logic              bus_reset;     // hresetn as seen in clk_px

  sfc_budget u_budget (
    .clk            (clk_px),
    .rst            (func_rst),
    .px_rst         (px_rst),
    .scan_en        (scan_en),
    .bus_reset      (bus_reset),
    .pix_valid      (pix_valid),
    .pix_data       (pix_data),
    .frame_start    (frame_start),
    .frame_end      (frame_end),
    .lines          (frame_lines),
    .set_frame_time (set_frame_time),
    .set_line_time  (set_line_time),
    .set_thresholds (set_thresholds),
    .set_sustain    (set_sustain),
    .set_counts     (set_counts),
    .set_centers    (set_centers),
    .commit_req     (commit_req),
    .commit_ack     (commit_ack),
    .page           (page),
    .centers        (centers),
    .count          (count),
    .budget_ready   (budget_ready),
    .cfg_word       (cfg_word),
    .cfg_valid      (cfg_valid)
  );

  // REGISTERS AND TABLE FIFO
  logic        tw_valid;
  logic [1:0]  tw_table;
  logic [9:0]  tw_index;
  logic [31:0] tw_value;
  logic        tw_pop;

  sfc_regs u_regs (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hburst     (ahb_hburst),
    .ahb_hprot      (ahb_hprot),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .clk_px         (clk_px),
    .rst_px_n       (rst_px_n),
    .mbist_hold     (mbist_hold),
    .mbist_busy     (mbist_busy),
    .bus_reset      (bus_reset),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .tw_valid       (tw_valid),
    .tw_table       (tw_table),
    .tw_index       (tw_index),
    .tw_value       (tw_value),
    .tw_pop         (tw_pop),
    .set_frame_time (set_frame_time),
    .set_line_time  (set_line_time),
    .set_thresholds (set_thresholds),
    .set_sustain    (set_sustain),
    .set_counts     (set_counts),
    .set_centers    (set_centers),
    .commit_req     (commit_req),
    .commit_ack     (commit_ack)
  );

  // MAPPER
  logic        code_valid;
  logic [41:0] code_word;
  logic [9:0]  code_x;
  logic [9:0]  code_y;
  logic        code_sol;
  logic        code_eol;
  logic        code_first_line;
  logic        code_eof;

  sfc_mapper u_mapper (
    .clk             (clk_px),
    .rst             (func_rst),
    .pix_valid       (pix_valid),
    .pix_data        (pix_data),
    .pix_x           (pix_x),
    .pix_y           (pix_y),
    .pix_sol         (pix_sol),
    .pix_eol         (pix_eol),
    .pix_first_line  (pix_first_line),
    .pix_eof         (pix_eof),
    .page            (page),
    .code_valid      (code_valid),
    .code_word       (code_word),
    .code_x          (code_x),
    .code_y          (code_y),
    .code_sol        (code_sol),
    .code_eol        (code_eol),
    .code_first_line (code_first_line),
    .code_eof        (code_eof),
    .tw_valid        (tw_valid),
    .tw_table        (tw_table),
    .tw_index        (tw_index),
    .tw_value        (tw_value),
    .tw_pop          (tw_pop),
    .table_r_men     (wide_men[0]),
    .table_r_wen     (wide_wen[0]),
    .table_r_ren     (wide_ren[0]),
    .table_r_addr    (wide_addr[0*9 +: 9]),
    .table_r_din     (wide_din[0*64 +: 64]),
    .table_r_bm      (wide_bm[0*64 +: 64]),
    .table_r_dout    (wide_dout[0*64 +: 64]),
    .table_g_men     (wide_men[1]),
    .table_g_wen     (wide_wen[1]),
    .table_g_ren     (wide_ren[1]),
    .table_g_addr    (wide_addr[1*9 +: 9]),
    .table_g_din     (wide_din[1*64 +: 64]),
    .table_g_bm      (wide_bm[1*64 +: 64]),
    .table_g_dout    (wide_dout[1*64 +: 64]),
    .table_b_men     (wide_men[2]),
    .table_b_wen     (wide_wen[2]),
    .table_b_ren     (wide_ren[2]),
    .table_b_addr    (wide_addr[2*9 +: 9]),
    .table_b_din     (wide_din[2*64 +: 64]),
    .table_b_bm      (wide_bm[2*64 +: 64]),
    .table_b_dout    (wide_dout[2*64 +: 64]),
    .errors_men      (wide_men[3]),
    .errors_wen      (wide_wen[3]),
    .errors_ren      (wide_ren[3]),
    .errors_addr     (wide_addr[3*9 +: 9]),
    .errors_din      (wide_din[3*64 +: 64]),
    .errors_bm       (wide_bm[3*64 +: 64]),
    .errors_dout     (wide_dout[3*64 +: 64])
  );

  // VECTORS
  logic            line_begin;
  logic [9:0]      line_y;
  logic            block_next;
  logic            line_end;
  logic            line_last;
  logic [14*5-1:0] disp_dx;
  logic [14*2-1:0] disp_dy;

  sfc_vectors #(
    .WINDOW_COLUMNS (WINDOW_COLUMNS)
  ) u_vectors (
    .clk            (clk_px),
    .rst            (func_rst),
    .mv_valid       (mv_valid),
    .mv_ready       (vector_ready),
    .mv_data        (mv_data),
    .mv_sof         (mv_sof),
    .centers        (centers),
    .line_begin     (line_begin),
    .line_y         (line_y),
    .block_next     (block_next),
    .line_end       (line_end),
    .line_last      (line_last),
    .disp_dx        (disp_dx),
    .disp_dy        (disp_dy),
    .want_row       (want_row),
    .want_frame     (want_frame),
    .vec_row_ready  (vec_row_ready),
    .vec_synced     (vec_synced),
    .vectors0_men   (narrow_men[0]),
    .vectors0_wen   (narrow_wen[0]),
    .vectors0_ren   (narrow_ren[0]),
    .vectors0_addr  (narrow_addr[0*8 +: 8]),
    .vectors0_din   (narrow_din[0*16 +: 16]),
    .vectors0_bm    (narrow_bm[0*16 +: 16]),
    .vectors0_dout  (narrow_dout[0*16 +: 16]),
    .vectors1_men   (narrow_men[1]),
    .vectors1_wen   (narrow_wen[1]),
    .vectors1_ren   (narrow_ren[1]),
    .vectors1_addr  (narrow_addr[1*8 +: 8]),
    .vectors1_din   (narrow_din[1*16 +: 16]),
    .vectors1_bm    (narrow_bm[1*16 +: 16]),
    .vectors1_dout  (narrow_dout[1*16 +: 16])
  );

  // CORRECTOR
  logic        out_valid;
  logic [41:0] out_bits;
  logic [9:0]  out_x;
  logic [9:0]  out_y;
  logic        out_eol;

  sfc_corrector #(
    .WINDOW_COLUMNS (WINDOW_COLUMNS)
  ) u_corrector (
    .clk             (clk_px),
    .rst             (func_rst),
    .scan_en         (scan_en),
    .code_valid      (code_valid),
    .code_word       (code_word),
    .code_x          (code_x),
    .code_y          (code_y),
    .code_sol        (code_sol),
    .code_eol        (code_eol),
    .code_first_line (code_first_line),
    .code_eof        (code_eof),
    .out_valid       (out_valid),
    .out_bits        (out_bits),
    .out_x           (out_x),
    .out_y           (out_y),
    .out_eol         (out_eol),
    .pw_half_free    (pw_half_free),
    .vec_row_ready   (vec_row_ready),
    .corr_done       (corr_done),
    .line_begin      (line_begin),
    .line_y          (line_y),
    .block_next      (block_next),
    .line_end        (line_end),
    .line_last       (line_last),
    .disp_dx         (disp_dx),
    .disp_dy         (disp_dy),
    .line0_men       (wide_men[4]),
    .line0_wen       (wide_wen[4]),
    .line0_ren       (wide_ren[4]),
    .line0_addr      (wide_addr[4*9 +: 9]),
    .line0_din       (wide_din[4*64 +: 64]),
    .line0_bm        (wide_bm[4*64 +: 64]),
    .line0_dout      (wide_dout[4*64 +: 64]),
    .line1_men       (wide_men[5]),
    .line1_wen       (wide_wen[5]),
    .line1_ren       (wide_ren[5]),
    .line1_addr      (wide_addr[5*9 +: 9]),
    .line1_din       (wide_din[5*64 +: 64]),
    .line1_bm        (wide_bm[5*64 +: 64]),
    .line1_dout      (wide_dout[5*64 +: 64]),
    .line2_men       (wide_men[6]),
    .line2_wen       (wide_wen[6]),
    .line2_ren       (wide_ren[6]),
    .line2_addr      (wide_addr[6*9 +: 9]),
    .line2_din       (wide_din[6*64 +: 64]),
    .line2_bm        (wide_bm[6*64 +: 64]),
    .line2_dout      (wide_dout[6*64 +: 64]),
    .line3_men       (wide_men[7]),
    .line3_wen       (wide_wen[7]),
    .line3_ren       (wide_ren[7]),
    .line3_addr      (wide_addr[7*9 +: 9]),
    .line3_din       (wide_din[7*64 +: 64]),
    .line3_bm        (wide_bm[7*64 +: 64]),
    .line3_dout      (wide_dout[7*64 +: 64])
  );

  // PLANE WRITER
  sfc_plane_writer u_plane_writer (
    .clk          (clk_px),
    .rst          (func_rst),
    .scan_en      (scan_en),
    .out_valid    (out_valid),
    .out_bits     (out_bits),
    .out_x        (out_x),
    .out_y        (out_y),
    .out_eol      (out_eol),
    .pw_half_free (pw_half_free),
    .pw_valid     (pw_valid),
    .pw_ready     (pw_ready),
    .pw_data      (pw_data),
    .pw_plane     (pw_plane),
    .pw_line      (pw_line),
    .pw_word      (pw_word),
    .plane0_men   (wide_men[8]),
    .plane0_wen   (wide_wen[8]),
    .plane0_ren   (wide_ren[8]),
    .plane0_addr  (wide_addr[8*9 +: 9]),
    .plane0_din   (wide_din[8*64 +: 64]),
    .plane0_bm    (wide_bm[8*64 +: 64]),
    .plane0_dout  (wide_dout[8*64 +: 64]),
    .plane1_men   (wide_men[9]),
    .plane1_wen   (wide_wen[9]),
    .plane1_ren   (wide_ren[9]),
    .plane1_addr  (wide_addr[9*9 +: 9]),
    .plane1_din   (wide_din[9*64 +: 64]),
    .plane1_bm    (wide_bm[9*64 +: 64]),
    .plane1_dout  (wide_dout[9*64 +: 64]),
    .plane2_men   (wide_men[10]),
    .plane2_wen   (wide_wen[10]),
    .plane2_ren   (wide_ren[10]),
    .plane2_addr  (wide_addr[10*9 +: 9]),
    .plane2_din   (wide_din[10*64 +: 64]),
    .plane2_bm    (wide_bm[10*64 +: 64]),
    .plane2_dout  (wide_dout[10*64 +: 64]),
    .plane3_men   (wide_men[11]),
    .plane3_wen   (wide_wen[11]),
    .plane3_ren   (wide_ren[11]),
    .plane3_addr  (wide_addr[11*9 +: 9]),
    .plane3_din   (wide_din[11*64 +: 64]),
    .plane3_bm    (wide_bm[11*64 +: 64]),
    .plane3_dout  (wide_dout[11*64 +: 64])
  );

  // MEMORY BIST
  logic        mbist_start_req;
  logic        mbist_abort_req;
  logic        mbist_done;
  logic [13:0] mbist_fail;

  sfc_mbist u_mbist (
    .clk              (clk_px),
    .rst              (px_rst),
    .scan_en          (scan_en),
    .mbist_start_req  (mbist_start_req),
    .mbist_abort_req  (mbist_abort_req),
    .mbist_busy       (mbist_busy),
    .mbist_done       (mbist_done),
    .mbist_fail       (mbist_fail),
    .mbist_hold       (mbist_hold),
    .bist_en          (bist_en),
    .bist_men         (bist_men),
    .bist_wen         (bist_wen),
    .bist_ren         (bist_ren),
    .bist_addr        (bist_addr),
    .bist_background  (bist_background),
    .wide_dout        (wide_dout),
    .nbist_en         (nbist_en),
    .nbist_men        (nbist_men),
    .nbist_wen        (nbist_wen),
    .nbist_ren        (nbist_ren),
    .nbist_addr       (nbist_addr),
    .nbist_background (nbist_background),
    .narrow_dout      (narrow_dout)
  );

  // TAP
  sfc_tap u_tap (
    .tck             (tck),
    .trst_n          (trst_n),
    .tms             (tms),
    .tdi             (tdi),
    .tdo             (tdo),
    .mbist_start_req (mbist_start_req),
    .mbist_abort_req (mbist_abort_req),
    .mbist_busy      (mbist_busy),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail)
  );

  // MACROS
  // Index order: TABLE_R, TABLE_G, TABLE_B, ERRORS, LINE0..3, PLANE0..3
  `define SFC_WIDE_MACRO(NAME, INDEX, GATED) \
  sfc_sram_512x64 #(.GATED_CAPTURE(GATED)) NAME ( \
    .clk             (clk_px), \
    .scan_en         (scan_en), \
    .men             (wide_men[INDEX]), \
    .wen             (wide_wen[INDEX]), \
    .ren             (wide_ren[INDEX]), \
    .addr            (wide_addr[INDEX*9 +: 9]), \
    .din             (wide_din[INDEX*64 +: 64]), \
    .bm              (wide_bm[INDEX*64 +: 64]), \
    .dout            (wide_dout[INDEX*64 +: 64]), \
    .bist_en         (bist_en[INDEX]), \
    .bist_men        (bist_men[INDEX]), \
    .bist_wen        (bist_wen[INDEX]), \
    .bist_ren        (bist_ren[INDEX]), \
    .bist_addr       (bist_addr[INDEX*9 +: 9]), \
    .bist_background (bist_background[INDEX]) \
  );

  `SFC_WIDE_MACRO(u_table_r, 0, 1'b0)
  `SFC_WIDE_MACRO(u_table_g, 1, 1'b0)
  `SFC_WIDE_MACRO(u_table_b, 2, 1'b0)
  `SFC_WIDE_MACRO(u_errors, 3, 1'b1)
  `SFC_WIDE_MACRO(u_line0, 4, 1'b1)
  `SFC_WIDE_MACRO(u_line1, 5, 1'b1)
  `SFC_WIDE_MACRO(u_line2, 6, 1'b1)
  `SFC_WIDE_MACRO(u_line3, 7, 1'b1)
  `SFC_WIDE_MACRO(u_plane0, 8, 1'b1)
  `SFC_WIDE_MACRO(u_plane1, 9, 1'b1)
  `SFC_WIDE_MACRO(u_plane2, 10, 1'b1)
  `SFC_WIDE_MACRO(u_plane3, 11, 1'b1)

  `undef SFC_WIDE_MACRO

  sfc_sram_256x16 u_vectors0 (
    .clk             (clk_px),
    .scan_en         (scan_en),
    .men             (narrow_men[0]),
    .wen             (narrow_wen[0]),
    .ren             (narrow_ren[0]),
    .addr            (narrow_addr[0*8 +: 8]),
    .din             (narrow_din[0*16 +: 16]),
    .bm              (narrow_bm[0*16 +: 16]),
    .dout            (narrow_dout[0*16 +: 16]),
    .bist_en         (nbist_en[0]),
    .bist_men        (nbist_men[0]),
    .bist_wen        (nbist_wen[0]),
    .bist_ren        (nbist_ren[0]),
    .bist_addr       (nbist_addr[0*8 +: 8]),
    .bist_background (nbist_background[0])
  );

  sfc_sram_256x16 u_vectors1 (
    .clk             (clk_px),
    .scan_en         (scan_en),
    .men             (narrow_men[1]),
    .wen             (narrow_wen[1]),
    .ren             (narrow_ren[1]),
    .addr            (narrow_addr[1*8 +: 8]),
    .din             (narrow_din[1*16 +: 16]),
    .bm              (narrow_bm[1*16 +: 16]),
    .dout            (narrow_dout[1*16 +: 16]),
    .bist_en         (nbist_en[1]),
    .bist_men        (nbist_men[1]),
    .bist_wen        (nbist_wen[1]),
    .bist_ren        (nbist_ren[1]),
    .bist_addr       (nbist_addr[1*8 +: 8]),
    .bist_background (nbist_background[1])
  );

endmodule
