// Ethernet address table, direct mapped, learned from upstream frames
//
// Each entry sits at the 10-bit XOR fold of its address in one 1,024 x 52
// block RAM (three DP16KD). The RAM makes one access a cycle, given in the
// order lookup read, learn write, host write, host read, sweep write, sweep
// read, so a lookup always answers four cycles after it is asked. An age
// sweep every AGE_CYCLES removes the entries that the previous sweep marked
// and marks the others, and a learn clears the mark again.
module eth_address_table #(
  parameter longint AGE_CYCLES = 64'd37_500_000_000   // 300 s at 125 MHz
) (
  input  logic             clk,
  input  logic             rst,

  input  logic             learn_valid,
  input  logic [47:0]      learn_address,
  input  logic [1:0]       learn_camera,

  input  logic             lookup_valid,
  input  logic [47:0]      lookup_address,
  output logic             result_valid,
  output logic [3:0]       result_cameras,
  output logic             result_flood,

  input  logic [3:0][47:0] static_address,
  input  logic [3:0]       static_valid,

  input  logic [9:0]       host_index,
  input  logic             host_read,
  input  logic             host_write,
  input  logic [51:0]      host_write_entry,
  output logic             host_busy,
  output logic [51:0]      host_read_entry
);

  localparam int AGE_BITS = $clog2(AGE_CYCLES);

  typedef struct packed {
    logic        valid;
    logic        age;
    logic [1:0]  camera;
    logic [47:0] address;
  } entry_t;

  function automatic logic [9:0] fold(input logic [47:0] address);
    return address[9:0] ^ address[19:10] ^ address[29:20] ^ address[39:30] ^ {2'b00, address[47:40]};
  endfunction

  typedef enum logic [1:0] {NONE, LOOKUP, HOST, SWEEP} owner_t;

  // Table RAM, one port. A write and a read never share a cycle, so its
  // read-during-write behaviour does not matter and no bypass is built.
  (* no_rw_check *) entry_t table_memory [1024];

  // Empty after configuration. A reset leaves the entries in place, and the
  // sweeps remove them in time.
  initial
    for (int i = 0; i < 1024; i++) table_memory[i] = '0;

  logic       access_write, access_read;
  logic [9:0] access_index;
  entry_t access_entry, memory_out;

  always_ff @(posedge clk)
    if (access_write)
      table_memory[access_index] <= access_entry;
    else if (access_read)
      memory_out <= table_memory[access_index];

  // Lookup stage 1, the read
  logic        lookup_pending;
  logic [47:0] lookup_key;
  logic [9:0]  lookup_index;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      lookup_pending <= 1'b0;
    else
      lookup_pending <= lookup_valid;

  always_ff @(posedge clk)
    if (lookup_valid) begin
      lookup_key   <= lookup_address;
      lookup_index <= fold(lookup_address);
    end

  // Queued learn
  logic       learn_pending;
  logic [9:0] learn_index;
  entry_t     learn_entry;

  // Host command
  logic       host_read_pending, host_write_pending;
  logic [9:0] host_target;
  entry_t     host_entry;

  // Sweep
  typedef enum logic [1:0] {SWEEP_IDLE, SWEEP_READ, SWEEP_WAIT, SWEEP_WRITE} sweep_t;

  sweep_t     sweep_state;
  logic [9:0] sweep_index;
  entry_t     sweep_entry;
  logic       sweep_stale;

  // Port arbitration
  logic grant_learn, grant_host_write, grant_host_read, grant_sweep_write, grant_sweep_read;

  always_comb begin
    grant_learn       = 1'b0;
    grant_host_write  = 1'b0;
    grant_host_read   = 1'b0;
    grant_sweep_write = 1'b0;
    grant_sweep_read  = 1'b0;
    access_index      = sweep_index;
    access_entry      = sweep_entry;

    if (lookup_pending) begin
      access_index = lookup_index;
    end else if (learn_pending) begin
      grant_learn  = 1'b1;
      access_index = learn_index;
      access_entry = learn_entry;
    end else if (host_write_pending) begin
      grant_host_write = 1'b1;
      access_index     = host_target;
      access_entry     = host_entry;
    end else if (host_read_pending) begin
      grant_host_read = 1'b1;
      access_index    = host_target;
    end else if (sweep_state == SWEEP_WRITE) begin
      grant_sweep_write = !sweep_stale;
    end else if (sweep_state == SWEEP_READ) begin
      grant_sweep_read = 1'b1;
    end

    access_write = grant_learn || grant_host_write || grant_sweep_write;
    access_read  = lookup_pending || grant_host_read || grant_sweep_read;
  end

  // Read data owner, two stages to the registered copy
  owner_t owner_memory, owner_stored;
  entry_t stored;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      owner_memory <= NONE;
      owner_stored <= NONE;
    end else begin
      if (lookup_pending)
        owner_memory <= LOOKUP;
      else if (grant_host_read)
        owner_memory <= HOST;
      else if (grant_sweep_read)
        owner_memory <= SWEEP;
      else
        owner_memory <= NONE;
      owner_stored <= owner_memory;
    end

  always_ff @(posedge clk)
    stored <= memory_out;

  // Learn queue of one. A learn waits only behind a lookup read, so learns and
  // lookups at least two cycles apart never overwrite a waiting learn.
  logic learn_accept;

  assign learn_accept = learn_valid && !learn_address[40];

  always_ff @(posedge clk or posedge rst)
    if (rst)
      learn_pending <= 1'b0;
    else if (learn_accept)
      learn_pending <= 1'b1;
    else if (grant_learn)
      learn_pending <= 1'b0;

  always_ff @(posedge clk)
    if (learn_accept) begin
      learn_index <= fold(learn_address);
      learn_entry <= {1'b1, 1'b0, learn_camera, learn_address};
    end

  // Host read and write
  logic host_take;

  assign host_take = !host_busy && (host_read || host_write);

  // A write with the valid bit clear stores zero, as the sweep's removal
  // does. These flops have no reset, so the clear maps onto their own
  // synchronous reset instead of a gate per bit.
  always_ff @(posedge clk)
    if (host_take)
      host_entry <= host_write_entry[51] ? host_write_entry : '0;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      host_read_pending  <= 1'b0;
      host_write_pending <= 1'b0;
      host_busy          <= 1'b0;
      host_target        <= '0;
      host_read_entry    <= '0;
    end else begin
      if (host_take) begin
        host_busy          <= 1'b1;
        host_read_pending  <= host_read && !host_write;
        host_write_pending <= host_write;
        host_target        <= host_index;
      end

      if (grant_host_write) begin
        host_write_pending <= 1'b0;
        host_busy          <= 1'b0;
      end

      if (grant_host_read)
        host_read_pending <= 1'b0;

      if (owner_stored == HOST) begin
        host_read_entry <= stored;
        host_busy       <= 1'b0;
      end
    end

  // Age timer
  logic [AGE_BITS-1:0] age_timer;
  logic                sweep_request;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      age_timer     <= AGE_BITS'(AGE_CYCLES - 1);
      sweep_request <= 1'b0;
    end else begin
      if (age_timer == '0) begin
        age_timer     <= AGE_BITS'(AGE_CYCLES - 1);
        sweep_request <= 1'b1;
      end else begin
        age_timer <= age_timer - 1'b1;
      end

      if (sweep_state == SWEEP_IDLE && sweep_request)
        sweep_request <= 1'b0;
    end

  // Sweep, one entry at a time. A learn or host write to the entry between
  // its read and its write-back cancels the write-back, so the newer entry
  // stands.
  logic other_write_here, sweep_advance;

  assign other_write_here = (grant_learn || grant_host_write) && access_index == sweep_index;
  assign sweep_advance    = (sweep_state == SWEEP_WAIT && owner_stored == SWEEP && !stored.valid)
                         || (sweep_state == SWEEP_WRITE && (grant_sweep_write || sweep_stale));

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      sweep_state <= SWEEP_IDLE;
      sweep_index <= '0;
      sweep_entry <= '0;
      sweep_stale <= 1'b0;
    end else begin
      if (other_write_here)
        sweep_stale <= 1'b1;

      case (sweep_state)
        SWEEP_IDLE:
          if (sweep_request) begin
            sweep_state <= SWEEP_READ;
            sweep_index <= '0;
          end

        SWEEP_READ:
          if (grant_sweep_read) begin
            sweep_state <= SWEEP_WAIT;
            sweep_stale <= 1'b0;
          end

        SWEEP_WAIT:
          if (owner_stored == SWEEP) begin
            sweep_entry <= stored.age ? '0 : {1'b1, 1'b1, stored.camera, stored.address};
            if (stored.valid) sweep_state <= SWEEP_WRITE;
          end

        default: ;
      endcase

      if (sweep_advance) begin
        sweep_index <= sweep_index + 1'b1;
        if (sweep_index == 10'd1023)
          sweep_state <= SWEEP_IDLE;
        else
          sweep_state <= SWEEP_READ;
      end
    end

  // Lookup stages 2 to 4: the RAM output, its registered copy and the result
  logic [47:0] key_memory, key_stored;
  logic        group_memory, group_stored;
  logic [3:0]  static_memory, static_stored;
  logic [3:0]  static_equal;

  always_comb
    for (int camera = 0; camera < 4; camera++)
      static_equal[camera] = static_valid[camera] && static_address[camera] == lookup_key;

  always_ff @(posedge clk) begin
    key_memory    <= lookup_key;
    group_memory  <= lookup_key[40];
    static_memory <= static_equal;
    key_stored    <= key_memory;
    group_stored  <= group_memory;
    static_stored <= static_memory & -static_memory;
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      result_valid   <= 1'b0;
      result_cameras <= '0;
      result_flood   <= 1'b0;
    end else begin
      result_valid <= owner_stored == LOOKUP;
      if (owner_stored == LOOKUP) begin
        result_flood <= 1'b0;
        if (group_stored)
          result_cameras <= 4'b1111;
        else if (static_stored != '0)
          result_cameras <= static_stored;
        else if (stored.valid && stored.address == key_stored)
          result_cameras <= 4'b0001 << stored.camera;
        else begin
          result_cameras <= 4'b1111;
          result_flood   <= 1'b1;
        end
      end
    end

endmodule
