// Behavioural model of the kit's 512x64 single-port SRAM, with a planted stuck bit for BIST runs
module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  // Stuck cell, planted when +fault_mem=TEXT[,TEXT...] names part of this instance's name
  localparam logic [8:0] FAULT_ADDRESS = 9'h0a5;
  localparam int         FAULT_BIT     = 19;

  logic [63:0] memory [0:511];
  logic        faulty;
  logic [63:0] fault_mask;

  logic        clock;
  logic        enable;
  logic        write;
  logic        read;
  logic [8:0]  address;
  logic [63:0] data_in;
  logic [63:0] bit_mask;
  logic [63:0] written;

  string       fault_name;
  string       instance_name;

  int unsigned edges;
  logic        bist_mode_last;
  logic        request_last;
  logic        request_now;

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
    bist_mode_last = 0;
    request_last = 0;
    instance_name = plain_name($sformatf("%m"));
    if ($value$plusargs("fault_mem=%s", fault_name) && name_listed(instance_name, fault_name)) begin
      faulty = 1;
      fault_mask[FAULT_BIT] = 1'b1;
      $display("model: %s has bit %0d of word %0d stuck at 1", instance_name, FAULT_BIT, FAULT_ADDRESS);
    end
  end

  // BIST multiplexer, as in the macro
  assign clock    = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign enable   = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign write    = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign read     = A_BIST_EN ? A_BIST_REN : A_REN;
  assign address  = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign data_in  = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign bit_mask = A_BIST_EN ? A_BIST_BM : A_BM;
  assign written  = (memory[address] & ~bit_mask) | (data_in & bit_mask);

  function automatic logic [63:0] stuck(logic [8:0] where, logic [63:0] value);
    if (faulty && where == FAULT_ADDRESS)
      return value | fault_mask;
    return value;
  endfunction

  always @(posedge clock) begin
    if (enable && write) begin
      memory[address] <= written;
      if (read)
        A_DOUT <= stuck(address, written);
    end else if (enable && read) begin
      A_DOUT <= stuck(address, memory[address]);
    end
  end

  // Datasheet rule: no access on either port at the edges on each side of a BIST_EN change.
  // The first edges are skipped because the design has not been reset yet.
  assign request_now = (A_MEN && (A_WEN || A_REN)) || (A_BIST_MEN && (A_BIST_WEN || A_BIST_REN));

  always @(posedge A_CLK) begin
    if (edges > 16 && A_BIST_EN != bist_mode_last && (request_now || request_last)) begin
      $display("BENCH FAIL: %m: access next to a BIST_EN change at %0t", $time);
      $finish;
    end
    if (edges <= 16)
      edges <= edges + 1;
    bist_mode_last <= A_BIST_EN;
    request_last <= request_now;
  end

endmodule
