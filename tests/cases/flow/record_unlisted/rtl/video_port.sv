// Slot records read into an arithmetic stage that is not a record flop
module video_port (
  input  logic       write_clk,
  input  logic       write_rst,
  input  logic       commit,
  input  logic [7:0] record_in,
  input  logic       read_clk,
  input  logic       read_rst,
  input  logic       advance,
  output logic [7:0] record_out,
  output logic       available
);

  // write side: the record, then the count one cycle later
  logic [1:0][3:0]  slot_matrix;
  logic [1:0][12:0] slot_offset;
  logic [1:0][10:0] slot_line;
  logic        write_count, write_published, write_seen;

  logic [27:0] source;

  always_ff @(posedge write_clk) begin
    source <= source + 28'(record_in);
    if (commit) begin
      slot_matrix[write_count] <= source[3:0];
      slot_offset[write_count] <= source[16:4];
      slot_line[write_count]   <= source[27:17];
    end
    write_published <= write_count;
  end

  always_ff @(posedge write_clk or posedge write_rst)
    if (write_rst)   write_count <= 1'b0;
    else if (commit) write_count <= !write_count;

  // read side
  logic        read_count;
  // kept by name, as in the port, so the check can find the record
  (* keep *) logic [3:0]  head_matrix;
  (* keep *) logic [12:0] head_offset;
  logic [12:0] stamp_offset;
  (* keep *) logic [10:0] head_line;

  sync_bit u_count_sync (.clk (read_clk), .rst (read_rst), .in (write_published), .out (write_seen));

  always_ff @(posedge read_clk or posedge read_rst)
    if (read_rst) begin
      read_count  <= 1'b0;
      head_matrix <= '0;
      stamp_offset <= '0;
      head_offset <= '0;
      head_line   <= '0;
    end else begin
      if (advance && write_seen != read_count)
        read_count <= !read_count;
      head_matrix <= slot_matrix[read_count];
      stamp_offset <= slot_offset[read_count] + 13'd2;
      head_offset <= stamp_offset;
      head_line   <= slot_line[read_count];
    end

  // compare stage behind the record, as in the port
  logic       next_match, next_large;
  logic [3:0] next_matrix;

  always_ff @(posedge read_clk or posedge read_rst)
    if (read_rst) begin
      next_match  <= 1'b0;
      next_large  <= 1'b0;
      next_matrix <= '0;
    end else begin
      next_match  <= head_line == {head_offset[10:0]};
      next_large  <= head_offset > 13'(head_line);
      next_matrix <= head_matrix;
    end

  assign available  = write_seen != read_count;
  assign record_out = {next_match, next_large, 2'b00, next_matrix};

endmodule
