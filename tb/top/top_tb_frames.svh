// ============================================================================
// top_tb_frames.svh : frame building, addresses and expected rewrites
// ============================================================================

  // ==========================================================================
  // Addresses
  // ==========================================================================
  localparam logic [47:0] SWITCH_MAC   = 48'h0200_0000_0001;
  localparam logic [31:0] SERVICE_IP   = 32'h0A00_0001;
  localparam int          OFFSET_TAG   = 44;
  localparam int          OFFSET_KEY   = 46;
  localparam int          OFFSET_ID    = 54;
  localparam int          HEADER_BYTES = 58;

  function automatic logic [47:0] client_mac(input int port);
    return 48'h0200_0000_1000 | 48'(port);
  endfunction

  function automatic logic [31:0] client_ip(input int port);
    return 32'h0A00_0100 | 32'(port + 1);
  endfunction

  function automatic logic [15:0] client_udp(input int port);
    return 16'd40000 + 16'(port);
  endfunction

  function automatic logic [47:0] worker_mac(input int worker);
    return 48'h0200_0000_2000 | 48'(worker);
  endfunction

  function automatic logic [31:0] worker_ip(input int worker);
    return 32'h0A00_0200 | 32'(worker + 1);
  endfunction

  function automatic logic [15:0] worker_udp(input int worker);
    return 16'd8000 + 16'(worker);
  endfunction

  // ==========================================================================
  // Field access
  // ==========================================================================
  function automatic void put16(ref bytes_t f, input int at, input logic [15:0] value);
    f[at]     = value[15:8];
    f[at + 1] = value[7:0];
  endfunction

  function automatic void put32(ref bytes_t f, input int at, input logic [31:0] value);
    for (int i = 0; i < 4; i++) f[at + i] = value[31 - 8*i -: 8];
  endfunction

  function automatic void put48(ref bytes_t f, input int at, input logic [47:0] value);
    for (int i = 0; i < 6; i++) f[at + i] = value[47 - 8*i -: 8];
  endfunction

  function automatic logic [15:0] get16(input bytes_t f, input int at);
    return {f[at], f[at + 1]};
  endfunction

  function automatic logic [31:0] get32(input bytes_t f, input int at);
    return {f[at], f[at + 1], f[at + 2], f[at + 3]};
  endfunction

  function automatic logic [47:0] get48(input bytes_t f, input int at);
    return {f[at], f[at + 1], f[at + 2], f[at + 3], f[at + 4], f[at + 5]};
  endfunction

  function automatic logic [63:0] get64(input bytes_t f, input int at);
    return {get32(f, at), get32(f, at + 4)};
  endfunction

  function automatic logic [15:0] ip_checksum(input bytes_t f);
    logic [31:0] sum = 0;
    for (int i = 0; i < 10; i++)
      if (i != 5) sum += 32'(get16(f, 14 + 2*i));
    while (sum[31:16] != 0) sum = 32'(sum[15:0]) + 32'(sum[31:16]);
    return ~sum[15:0];
  endfunction

  function automatic bit ip_checksum_good(input bytes_t f);
    logic [31:0] sum = 0;
    for (int i = 0; i < 10; i++) sum += 32'(get16(f, 14 + 2*i));
    while (sum[31:16] != 0) sum = 32'(sum[15:0]) + 32'(sum[31:16]);
    return sum[15:0] == 16'hFFFF;
  endfunction

  // ==========================================================================
  // Frames
  // ==========================================================================
  // Every frame the testbench sends carries its identifier at OFFSET_ID.
  // Size is the frame length with FCS.
  function automatic bytes_t udp_frame(input logic [47:0] dst_mac, input logic [47:0] src_mac,
                                       input logic [31:0] src_ip, input logic [31:0] dst_ip,
                                       input logic [15:0] src_port, input logic [15:0] dst_port,
                                       input logic [7:0] rpc_byte, input logic [15:0] tag,
                                       input logic [63:0] key, input int id, input int size);
    bytes_t f;
    int     body;
    body = size - 4;
    for (int i = 0; i < body; i++) f.push_back(8'(i * 7 + id));
    put48(f, 0, dst_mac);
    put48(f, 6, src_mac);
    put16(f, 12, 16'h0800);
    f[14] = 8'h45;
    f[15] = 8'h00;
    put16(f, 16, 16'(body - 14));
    put16(f, 18, 16'(id));
    put16(f, 20, 16'h4000);
    f[22] = 8'd64;
    f[23] = 8'd17;
    put16(f, 24, 16'h0000);
    put32(f, 26, src_ip);
    put32(f, 30, dst_ip);
    put16(f, 24, ip_checksum(f));
    put16(f, 34, src_port);
    put16(f, 36, dst_port);
    put16(f, 38, 16'(body - 34));
    put16(f, 40, 16'h5A5A ^ 16'(id));
    f[42] = rpc_byte;
    f[43] = 8'h00;
    put16(f, OFFSET_TAG, tag);
    put32(f, OFFSET_KEY, key[63:32]);
    put32(f, OFFSET_KEY + 4, key[31:0]);
    put32(f, OFFSET_ID, 32'(id));
    return f;
  endfunction

  function automatic bytes_t request_frame(input int port, input logic [63:0] key, input int id,
                                           input int size);
    return udp_frame(SWITCH_MAC, client_mac(port), client_ip(port), SERVICE_IP, client_udp(port),
                     16'd7000, 8'h11, 16'(id), key, id, size);
  endfunction

  // The worker echoes the tag that the switch wrote into the request.
  function automatic bytes_t response_frame(input bytes_t request, input int worker, input int id,
                                            input int size);
    return udp_frame(SWITCH_MAC, worker_mac(worker), worker_ip(worker), get32(request, 26),
                     worker_udp(worker), get16(request, 34), 8'h12, get16(request, OFFSET_TAG),
                     get64(request, OFFSET_KEY), id, size);
  endfunction

  // Not RPC: UDP to another port, a version 2 header, or not IPv4
  function automatic bytes_t other_frame(input int port, input int id, input int size, input int variant);
    bytes_t f;
    f = udp_frame(SWITCH_MAC, client_mac(port), client_ip(port), SERVICE_IP, client_udp(port),
                  variant == 0 ? 16'd9000 : 16'd7000, variant == 1 ? 8'h21 : 8'h11, 16'(id),
                  64'h0123_4567_89AB_CDEF, id, size);
    if (variant == 2) put16(f, 12, 16'h88B5);
    return f;
  endfunction

  // Request after the rewrite for a worker and a decision tag
  function automatic bytes_t rewritten_request(input bytes_t f, input int worker, input logic [15:0] tag);
    bytes_t e;
    e = f;
    put48(e, 0, worker_mac(worker));
    put48(e, 6, SWITCH_MAC);
    put32(e, 30, worker_ip(worker));
    put16(e, 24, ip_checksum(e));
    put16(e, 36, worker_udp(worker));
    put16(e, 40, 16'h0000);
    put16(e, OFFSET_TAG, tag);
    return e;
  endfunction

  function automatic bytes_t rewritten_response(input bytes_t f);
    bytes_t e;
    e = f;
    put48(e, 6, SWITCH_MAC);
    return e;
  endfunction

  function automatic string frame_diff(input bytes_t seen, input bytes_t expected);
    string text = "";
    int    shown = 0;
    if (seen.size() != expected.size())
      return $sformatf("length %0d, expected %0d", seen.size(), expected.size());
    foreach (seen[i])
      if (seen[i] != expected[i] && shown < 6) begin
        text = {text, $sformatf(" byte %0d %h/%h", i, seen[i], expected[i])};
        shown++;
      end
    return text;
  endfunction
