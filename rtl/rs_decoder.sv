// RS(255,239) decoder, four symbols per cycle
//
// Syndromes are summed while a codeword arrives, the key equation is solved
// in the next 58 cycles, and the Chien search and Forney evaluator then write
// one error word per beat into a pattern memory. The codeword waits in a
// delay memory and leaves with its error words added once the root count has
// decided whether it is correctable. The latency is fixed at 191 cycles: a
// beat on the input ports in cycle n is on the output ports in cycle n + 191.
module rs_decoder (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic [31:0] in_data,
  input  logic [10:0] in_tag,
  output logic        out_valid,
  output logic        out_first,
  output logic        out_last,
  output logic [31:0] out_data,
  output logic [10:0] out_tag,
  output logic        out_uncorrectable,
  output logic [3:0]  out_corrected
);

  // Cycles from a beat's write into the delay memory to its error word, and
  // to its read. The read lag puts beat 0 on the output one cycle after the
  // decision.
  localparam int ERROR_LAG = 126;
  localparam int READ_LAG  = 187;

  // Input register. Beats are taken only from a first beat on, so a
  // codeword cut by reset is dropped whole.
  logic        in_codeword;
  logic        accept;
  logic        beat_valid;
  logic        beat_first;
  logic        beat_last;
  logic [31:0] beat_data;
  logic [10:0] beat_tag;

  assign accept = in_valid && (in_first || in_codeword);

  always_ff @(posedge clk)
    if (rst) begin
      in_codeword <= 1'b0;
      beat_valid  <= 1'b0;
      beat_first  <= 1'b0;
      beat_last   <= 1'b0;
    end else begin
      if (accept) in_codeword <= !in_last;
      beat_valid <= accept;
      beat_first <= accept && in_first;
      beat_last  <= accept && in_last;
    end

  always_ff @(posedge clk) begin
    beat_data <= in_data;
    beat_tag  <= in_tag;
  end

  // Syndromes
  logic             syndrome_done;
  logic [15:0][7:0] syndrome;
  logic [10:0]      syndrome_tag;

  rs_syndrome u_syndrome (
    .clk        (clk),
    .rst        (rst),
    .beat_valid (beat_valid),
    .beat_first (beat_first),
    .beat_last  (beat_last),
    .beat_data  (beat_data),
    .beat_tag   (beat_tag),
    .done       (syndrome_done),
    .syndrome   (syndrome),
    .tag        (syndrome_tag)
  );

  // Key equation
  logic            kes_done;
  logic [8:0][7:0] lambda;
  logic [7:0][7:0] omega;
  logic [4:0]      kes_length;
  logic [10:0]     kes_tag;

  rs_kes u_kes (
    .clk       (clk),
    .rst       (rst),
    .start     (syndrome_done),
    .syndrome  (syndrome),
    .start_tag (syndrome_tag),
    .done      (kes_done),
    .lambda    (lambda),
    .omega     (omega),
    .length    (kes_length),
    .tag       (kes_tag)
  );

  // Chien search and Forney
  logic        error_valid;
  logic [31:0] error_data;
  logic        decision_uncorrectable;
  logic [3:0]  decision_corrected;
  logic [10:0] decision_tag;

  rs_chien u_chien (
    .clk           (clk),
    .rst           (rst),
    .start         (kes_done),
    .lambda        (lambda),
    .omega         (omega),
    .start_length  (kes_length),
    .start_tag     (kes_tag),
    .error_valid   (error_valid),
    .error_data    (error_data),
    .uncorrectable (decision_uncorrectable),
    .corrected     (decision_corrected),
    .tag           (decision_tag)
  );

  // Delay and pattern memories, one DP16KD each as 512 x 36
  logic [8:0]  write_address;
  logic [8:0]  error_address;
  logic [8:0]  read_address;
  logic [34:0] delay_memory [512];
  logic [31:0] pattern_memory [512];
  logic [34:0] memory_delayed;
  logic [31:0] memory_pattern;
  logic [34:0] delayed;
  logic [31:0] pattern;

  always_ff @(posedge clk)
    if (rst) write_address <= 9'd0;
    else     write_address <= write_address + 9'd1;

  assign error_address = write_address - 9'(ERROR_LAG);
  assign read_address  = write_address - 9'(READ_LAG);

  always_ff @(posedge clk)
    delay_memory[write_address] <= {beat_valid, beat_first, beat_last, beat_data};

  always_ff @(posedge clk)
    if (error_valid) pattern_memory[error_address] <= error_data;

  // The block RAM clock-to-output takes half the period, so the read data
  // are registered once more in the fabric before any logic.
  always_ff @(posedge clk) begin
    memory_delayed <= delay_memory[read_address];
    memory_pattern <= pattern_memory[read_address];
    delayed        <= memory_delayed;
    pattern        <= memory_pattern;
  end

  // Output. Memory words written before a reset are masked until they have
  // all been read.
  logic [8:0] blank_count;
  logic       delayed_valid;
  logic       delayed_first;
  logic       delayed_last;
  logic       leaving;
  logic       leaving_first;
  logic       correct;

  always_ff @(posedge clk)
    if (rst)                   blank_count <= 9'(READ_LAG + 2);
    else if (blank_count != 0) blank_count <= blank_count - 9'd1;

  assign delayed_valid = delayed[34];
  assign delayed_first = delayed[33];
  assign delayed_last  = delayed[32];
  assign leaving       = delayed_valid && blank_count == 9'd0;
  assign leaving_first = leaving && delayed_first;
  assign correct       = leaving_first ? !decision_uncorrectable : !out_uncorrectable;

  always_ff @(posedge clk)
    if (rst) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last  <= 1'b0;
    end else begin
      out_valid <= leaving;
      out_first <= leaving_first;
      out_last  <= leaving && delayed_last;
    end

  always_ff @(posedge clk)
    out_data <= delayed[31:0] ^ (correct ? pattern : 32'h0);

  always_ff @(posedge clk)
    if (rst) begin
      out_uncorrectable <= 1'b0;
      out_corrected     <= 4'd0;
      out_tag           <= '0;
    end else if (leaving_first) begin
      out_uncorrectable <= decision_uncorrectable;
      out_corrected     <= decision_corrected;
      out_tag           <= decision_tag;
    end

endmodule
