// Lane capture and frame aligner of one camera
//
// Four DELAYF and IDDRX2F cells take 16 bits per lane cycle from the pins.
// Each pair finds its own bit slip and word phase from the header slices and
// centres its DELAYF in the eye, then the pairs are deskewed by whole cycles
// into 16-bit words. A frame counter set by the first matrix start checks every
// header and paces the beats into the lane FIFO, and the whole search starts
// again only after eight bad headers in a row.
module lane_capture #(
  parameter string ECLKSYNC_LOC = "",
  parameter string CLKDIV_LOC   = ""
) (
  input  logic        clk_pin,
  input  logic [3:0]  data_pin,
  input  logic        eclk_stop,
  input  logic        div_rst,
  input  logic        rst_async,
  output logic        lane_clk,
  output logic        lane_rst,
  output logic        beat_valid,
  output logic [35:0] beat_data,
  input  logic        beat_ready,
  output bridge_pkg::lane_status_t status,
  output logic        link_aligned,
  output logic        mark_toggle,
  output logic [3:0]  mark_number
);

  import bridge_pkg::FRAME_WORDS;

  localparam int DELAY_START = 64;

  // Edge clock and lane clock. nextpnr 0.11 picks the ECLKSYNCB and CLKDIVF
  // sites from the edge clock it gives the bank, and a BEL set here did not
  // change that in our trials. The cells sit in this module because Icarus
  // cannot pass an empty string parameter further down.
  logic eclk;

  if (ECLKSYNC_LOC != "") begin : g_sync_placed
    (* BEL = ECLKSYNC_LOC *)
    ECLKSYNCB u_sync (.ECLKI(clk_pin), .STOP(eclk_stop), .ECLKO(eclk));
  end else begin : g_sync
    ECLKSYNCB u_sync (.ECLKI(clk_pin), .STOP(eclk_stop), .ECLKO(eclk));
  end

  if (CLKDIV_LOC != "") begin : g_div_placed
    (* BEL = CLKDIV_LOC *)
    CLKDIVF #(.DIV("2.0")) u_div (.CLKI(eclk), .RST(div_rst), .ALIGNWD(1'b0), .CDIVX(lane_clk));
  end else begin : g_div
    CLKDIVF #(.DIV("2.0")) u_div (.CLKI(eclk), .RST(div_rst), .ALIGNWD(1'b0), .CDIVX(lane_clk));
  end

  // input delays and gearing
  logic [3:0]      delay_loadn, delay_move, delay_down;
  logic [3:0][3:0] gear_q;

  lane_io #(.DELAY_START(DELAY_START)) u_io (
    .eclk        (eclk),
    .lane_clk    (lane_clk),
    .div_rst     (div_rst),
    .data_pin    (data_pin),
    .delay_loadn (delay_loadn),
    .delay_move  (delay_move),
    .delay_down  (delay_down),
    .gear_q      (gear_q)
  );

  reset_sync u_reset (
    .clk     (lane_clk),
    .rst_in  (rst_async),
    .rst_out (lane_rst)
  );

  // word phase, free running
  logic [6:0] phase;

  always_ff @(posedge lane_clk or posedge lane_rst)
    if (lane_rst)                          phase <= '0;
    else if (phase == 7'(FRAME_WORDS - 1)) phase <= '0;
    else                                   phase <= phase + 1'b1;

  // search, deskew and tracking
  typedef enum logic [1:0] {START, SEARCH, DESKEW, TRACK} mode_t;

  mode_t           mode;
  logic            restart, deskew_start, deskew_done, deskew_fail, research;
  logic [3:0]      pair_done;
  logic [3:0][3:0] slice;
  logic [3:0][6:0] header_phase, tap;
  logic [3:0][1:0] slip;
  logic [3:0][2:0] deskew;

  always_ff @(posedge lane_clk or posedge lane_rst)
    if (lane_rst) begin
      mode         <= START;
      restart      <= 1'b0;
      deskew_start <= 1'b0;
    end else begin
      restart      <= 1'b0;
      deskew_start <= 1'b0;
      case (mode)
        START: begin
          restart <= 1'b1;
          mode    <= SEARCH;
        end
        SEARCH:
          if (!restart && pair_done == '1) begin
            deskew_start <= 1'b1;
            mode         <= DESKEW;
          end
        DESKEW:
          if (deskew_done) begin
            mode <= TRACK;
          end else if (deskew_fail) begin
            restart <= 1'b1;
            mode    <= SEARCH;
          end
        TRACK:
          if (research) begin
            restart <= 1'b1;
            mode    <= SEARCH;
          end
        default:
          mode <= START;
      endcase
    end

  // pairs
  for (genvar p = 0; p < 4; p++) begin : g_pair
    lane_pair_aligner #(.DELAY_START(DELAY_START)) u_align (
      .clk          (lane_clk),
      .rst          (lane_rst),
      .gear         (gear_q[p]),
      .phase        (phase),
      .restart      (restart),
      .slice        (slice[p]),
      .header_phase (header_phase[p]),
      .done         (pair_done[p]),
      .tap          (tap[p]),
      .slip         (slip[p]),
      .delay_loadn  (delay_loadn[p]),
      .delay_move   (delay_move[p]),
      .delay_down   (delay_down[p])
    );
  end

  // deskew
  logic [15:0] word;
  logic [6:0]  word_header_phase;

  lane_deskew u_deskew (
    .clk               (lane_clk),
    .rst               (lane_rst),
    .start             (deskew_start),
    .slice             (slice),
    .header_phase      (header_phase),
    .done              (deskew_done),
    .fail              (deskew_fail),
    .delay             (deskew),
    .word_header_phase (word_header_phase),
    .word              (word)
  );

  // headers and lock
  logic        tracking, at_header, locked, locked_once, header_bad;
  logic [15:0] frame_word;
  logic [6:0]  frame_index, frame_count;
  logic        counting, opens, closes, matrix_start;

  assign tracking  = mode == TRACK;
  assign at_header = phase == word_header_phase;

  lane_header_lock u_lock (
    .clk              (lane_clk),
    .rst              (lane_rst),
    .enable           (tracking),
    .word             (word),
    .at_header        (at_header),
    .out_word         (frame_word),
    .out_index        (frame_index),
    .out_frame        (frame_count),
    .out_counting     (counting),
    .out_opens        (opens),
    .out_closes       (closes),
    .out_matrix_start (matrix_start),
    .locked           (locked),
    .locked_once      (locked_once),
    .header_bad       (header_bad),
    .research         (research)
  );

  // beats
  logic beat_written;

  lane_beat_packer u_pack (
    .clk          (lane_clk),
    .rst          (lane_rst),
    .enable       (tracking),
    .word         (frame_word),
    .index        (frame_index),
    .frame        (frame_count),
    .counting     (counting),
    .opens        (opens),
    .closes       (closes),
    .matrix_start (matrix_start),
    .beat_valid   (beat_valid),
    .beat_data    (beat_data),
    .beat_ready   (beat_ready),
    .beat_written (beat_written),
    .mark_toggle  (mark_toggle),
    .mark_number  (mark_number)
  );

  // status
  logic [15:0] header_errors, searches;
  logic [31:0] beats;

  always_ff @(posedge lane_clk or posedge lane_rst)
    if (lane_rst) begin
      header_errors <= '0;
      searches      <= '0;
      beats         <= '0;
    end else begin
      if (header_bad)   header_errors <= header_errors + 1'b1;
      if (restart)      searches      <= searches + 1'b1;
      if (beat_written) beats         <= beats + 1'b1;
    end

  always_comb begin
    status.aligned       = tracking;
    status.locked        = locked;
    status.searching     = mode == SEARCH || mode == DESKEW;
    status.header_errors = header_errors;
    status.searches      = searches;
    status.delay_tap     = tap;
    status.bit_slip      = slip;
    status.deskew        = deskew;
    status.beats         = beats;
  end

  assign link_aligned = tracking && locked_once;

endmodule
