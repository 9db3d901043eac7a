// Behavioural model of the kit's 512x32 two-port SRAM, with a planted stuck bit for BIST runs
module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [8:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [8:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  // Stuck cell, planted when +fault_mem=TEXT[,TEXT...] names part of this instance's name
  localparam logic [8:0] FAULT_ADDRESS = 9'h0a5;
  localparam int         FAULT_BIT     = 19;

  logic [31:0] memory [0:511];
  logic        faulty;
  logic [31:0] fault_mask;

  logic        a_clock;
  logic        a_enable;
  logic        a_write;
  logic        a_read;
  logic [8:0]  a_address;
  logic [31:0] a_data_in;
  logic [31:0] a_bit_mask;
  logic [31:0] a_written;

  logic        b_clock;
  logic        b_enable;
  logic        b_write;
  logic        b_read;
  logic [8:0]  b_address;
  logic [31:0] b_data_in;
  logic [31:0] b_bit_mask;
  logic [31:0] b_written;

  string       fault_name;
  string       instance_name;

  int unsigned edges;
  logic        a_bist_mode_last;
  logic        b_bist_mode_last;
  logic        a_request_last;
  logic        b_request_last;
  logic        a_request_now;
  logic        b_request_now;

  function automatic bit name_contains(string name, string part);
    if (part.len() == 0 || part.len() > name.len())
      return 0;
    for (int i = 0; i + part.len() <= name.len(); i++)
      if (name.substr(i, i + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  // Names are compared in a plain form: dots throughout, no escapes, and no
  // u_ prefix on any level. A netlist names a flattened instance as an
  // escaped identifier such as \u_line_buffer/u_macro, and the gate-level
  // flattening may prefix it again (u_u_line_buffer.u_macro).
  function automatic string plain_name(string name);
    string result;
    int    i;
    result = "";
    i = 0;
    while (i < name.len()) begin
      if (name[i] == "/" || name[i] == ".") begin
        result = {result, "."};
        i++;
      end else if (name[i] == "\\" || name[i] == " ") begin
        i++;
      end else if ((result.len() == 0 || result[result.len() - 1] == ".")
                   && i + 1 < name.len() && name[i] == "u" && name[i + 1] == "_") begin
        i += 2;
      end else begin
        result = {result, name.substr(i, i)};
        i++;
      end
    end
    return result;
  endfunction

  // The plusarg may list several memories, separated by commas
  function automatic bit name_listed(string name, string list);
    int start;
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (i > start && name_contains(name, plain_name(list.substr(start, i - 1))))
          return 1;
        start = i + 1;
      end
    end
    return 0;
  endfunction

  initial begin
    faulty = 0;
    fault_mask = '0;
    edges = 0;
    a_bist_mode_last = 0;
    b_bist_mode_last = 0;
    a_request_last = 0;
    b_request_last = 0;
    instance_name = plain_name($sformatf("%m"));
    if ($value$plusargs("fault_mem=%s", fault_name) && name_listed(instance_name, fault_name)) begin
      faulty = 1;
      fault_mask[FAULT_BIT] = 1'b1;
      $display("model: %s has bit %0d of word %0d stuck at 1", instance_name, FAULT_BIT, FAULT_ADDRESS);
    end
  end

  function automatic logic [31:0] stuck(logic [8:0] where, logic [31:0] value);
    if (faulty && where == FAULT_ADDRESS)
      return value | fault_mask;
    return value;
  endfunction

  // Port A
  assign a_clock    = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign a_enable   = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign a_write    = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign a_read     = A_BIST_EN ? A_BIST_REN : A_REN;
  assign a_address  = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign a_data_in  = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign a_bit_mask = A_BIST_EN ? A_BIST_BM : A_BM;
  assign a_written  = (memory[a_address] & ~a_bit_mask) | (a_data_in & a_bit_mask);

  always @(posedge a_clock) begin
    if (a_enable && a_write) begin
      memory[a_address] <= a_written;
      if (a_read)
        A_DOUT <= stuck(a_address, a_written);
    end else if (a_enable && a_read) begin
      A_DOUT <= stuck(a_address, memory[a_address]);
    end
  end

  // Port B
  assign b_clock    = B_BIST_EN ? B_BIST_CLK : B_CLK;
  assign b_enable   = B_BIST_EN ? B_BIST_MEN : B_MEN;
  assign b_write    = B_BIST_EN ? B_BIST_WEN : B_WEN;
  assign b_read     = B_BIST_EN ? B_BIST_REN : B_REN;
  assign b_address  = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  assign b_data_in  = B_BIST_EN ? B_BIST_DIN : B_DIN;
  assign b_bit_mask = B_BIST_EN ? B_BIST_BM : B_BM;
  assign b_written  = (memory[b_address] & ~b_bit_mask) | (b_data_in & b_bit_mask);

  always @(posedge b_clock) begin
    if (b_enable && b_write) begin
      memory[b_address] <= b_written;
      if (b_read)
        B_DOUT <= stuck(b_address, b_written);
    end else if (b_enable && b_read) begin
      B_DOUT <= stuck(b_address, memory[b_address]);
    end
  end

  // Datasheet rules, checked on the functional clock of port A, which the design shares with port B.
  // No access at the edges on each side of a BIST_EN change, and no functional read of the word
  // being written on the other port. The first edges are skipped because the design has not been reset yet.
  assign a_request_now = (A_MEN && (A_WEN || A_REN)) || (A_BIST_MEN && (A_BIST_WEN || A_BIST_REN));
  assign b_request_now = (B_MEN && (B_WEN || B_REN)) || (B_BIST_MEN && (B_BIST_WEN || B_BIST_REN));

  always @(posedge A_CLK) begin
    if (edges > 16 && A_BIST_EN != a_bist_mode_last && (a_request_now || a_request_last)) begin
      $display("BENCH FAIL: %m: port A access next to a BIST_EN change at %0t", $time);
      $finish;
    end
    if (edges > 16 && B_BIST_EN != b_bist_mode_last && (b_request_now || b_request_last)) begin
      $display("BENCH FAIL: %m: port B access next to a BIST_EN change at %0t", $time);
      $finish;
    end
    if (edges > 16 && !A_BIST_EN && !B_BIST_EN && A_MEN && A_WEN && B_MEN && B_REN && A_ADDR == B_ADDR) begin
      $display("BENCH FAIL: %m: word %0d written on port A and read on port B in one clock at %0t", A_ADDR, $time);
      $finish;
    end
    if (edges <= 16)
      edges <= edges + 1;
    a_bist_mode_last <= A_BIST_EN;
    b_bist_mode_last <= B_BIST_EN;
    a_request_last <= a_request_now;
    b_request_last <= b_request_now;
  end

endmodule
