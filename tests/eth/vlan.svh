// VLAN frames for the testbenches: tag fields, ids behind tags and the FCS
localparam logic [15:0] TPID       = 16'h8100;
localparam logic [15:0] ETHER_TYPE = 16'h88B5;

function automatic logic [15:0] tci(input int pcp, input int vid);
  return {3'(pcp), 1'b0, 12'(vid)};
endfunction

function automatic bit has_tag(input byte unsigned data[$]);
  return data.size() >= 18 && {data[12], data[13]} == TPID;
endfunction

function automatic int vid_of(input byte unsigned data[$]);
  return has_tag(data) ? int'({data[14][3:0], data[15]}) : -1;
endfunction

// The id follows the test's own EtherType, behind any number of tags
function automatic int tagged_id(input byte unsigned data[$]);
  int position = 12;
  while (position + 4 <= data.size() && {data[position], data[position + 1]} == TPID) position += 4;
  if (position + 4 > data.size() || {data[position], data[position + 1]} != ETHER_TYPE) return -1;
  return {data[position + 2], data[position + 3]};
endfunction

// A frame of length bytes with its FCS, optionally carrying a tag after the
// source address. Bytes after the id are a pattern of the id.
function automatic Frame make_vlan_frame(input logic [47:0] destination, input logic [47:0] source,
                                         input int length, input int id, input int tag = -1,
                                         input bit good_fcs = 1'b1);
  Frame        frame = new;
  logic [31:0] fcs;

  frame.id = id;
  for (int index = 5; index >= 0; index--) frame.data.push_back(destination[8 * index +: 8]);
  for (int index = 5; index >= 0; index--) frame.data.push_back(source[8 * index +: 8]);
  if (tag >= 0) begin
    frame.data.push_back(TPID[15:8]);
    frame.data.push_back(TPID[7:0]);
    frame.data.push_back(8'(tag >> 8));
    frame.data.push_back(8'(tag));
  end
  frame.data.push_back(ETHER_TYPE[15:8]);
  frame.data.push_back(ETHER_TYPE[7:0]);
  frame.data.push_back(8'(id >> 8));
  frame.data.push_back(8'(id));
  while (frame.data.size() < length - 4) frame.data.push_back(8'(id * 5 + frame.data.size() * 29 + 3));
  fcs = ~crc_over(frame.data, frame.data.size());
  if (!good_fcs) fcs = fcs ^ 32'h0000_8001;
  for (int index = 0; index < 4; index++) frame.data.push_back(fcs[8 * index +: 8]);
  return frame;
endfunction

// Replaces the last four bytes with the FCS of the bytes before them
function automatic void fresh_fcs(ref byte unsigned data[$]);
  logic [31:0] fcs;
  repeat (4) void'(data.pop_back());
  fcs = ~crc_over(data, data.size());
  for (int index = 0; index < 4; index++) data.push_back(fcs[8 * index +: 8]);
endfunction

function automatic string describe(input byte unsigned data[$]);
  string text;
  text = $sformatf("%0d bytes", data.size());
  if (has_tag(data)) text = {text, $sformatf(" tagged VID %0d PCP %0d", vid_of(data), data[14] >> 5)};
  else text = {text, " untagged"};
  if (!fcs_good(data)) text = {text, " with a bad FCS"};
  return text;
endfunction
