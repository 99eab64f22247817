// Line buffer side shared by the demultiplexer and decode path testbenches.
// lb_ready follows a pattern at each line start and is random in between, so
// a writer that samples it anywhere else is caught.
string directory;
int    events;
int    ready_file;
bit    ready_bits [int];
int    starts = 0;
int    count_commit, count_abort, count_overflow;

task automatic open_logs();
  int value, index;
  if (!$value$plusargs("dir=%s", directory)) $fatal(1, "no +dir");
  events = $fopen({directory, "/events.txt"}, "w");
  ready_file = $fopen({directory, "/ready.txt"}, "r");
  if (events == 0 || ready_file == 0) $fatal(1, "cannot open logs");
  index = 0;
  while ($fscanf(ready_file, "%d\n", value) == 1) begin
    ready_bits[index] = value != 0;
    index++;
  end
endtask

task automatic log_line_buffer(int cycle, logic in_reset);
  if (in_reset) begin
    starts         = 0;
    count_commit   = 0;
    count_abort    = 0;
    count_overflow = 0;
  end
  if (lb_start) begin
    lb_ready = ready_bits.exists(starts) ? ready_bits[starts] : 1'b1;
    $fwrite(events, "%0d S %0d\n", cycle, lb_ready);
    if (!lb_ready) count_overflow++;
    starts++;
  end else begin
    lb_ready = 1'($urandom);
  end
  if (lb_write)  $fwrite(events, "%0d W %0d %08x\n", cycle, lb_address, lb_data);
  if (lb_commit) begin
    $fwrite(events, "%0d C %0d %0d %0d %0d %0d\n", cycle, lb_line, lb_frame, lb_flagged, lb_matrix,
            lb_offset);
    count_commit++;
  end
  if (lb_abort) begin
    $fwrite(events, "%0d A\n", cycle);
    count_abort++;
  end
  if (in_reset) $fwrite(events, "%0d R\n", cycle);
endtask

task automatic close_logs();
  $fwrite(events, "status lines_committed %0d\n", count_commit);
  $fwrite(events, "status lines_aborted %0d\n", count_abort);
  $fwrite(events, "status line_overflows %0d\n", count_overflow);
  $fclose(events);
endtask
