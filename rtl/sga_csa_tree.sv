// -----------------------------------------------------------------------------
// sga_csa_tree.sv    Carry-save reduction of many addends to two
// -----------------------------------------------------------------------------

module sga_csa_tree #(
  parameter int COUNT = 36,
  parameter int WIDTH = 15
) (
  input  logic [COUNT*WIDTH-1:0] addends,
  output logic [WIDTH-1:0]       sum,
  output logic [WIDTH-1:0]       carry
);

  function automatic int width_after(input int count, input int levels);
    int remaining;
    remaining = count;
    for (int l = 0; l < levels; l++) begin
      remaining = (remaining / 3) * 2 + (remaining % 3);
    end
    return remaining;
  endfunction

  function automatic int level_count(input int count);
    int remaining;
    int levels;
    remaining = count;
    levels    = 0;
    while (remaining > 2) begin
      remaining = (remaining / 3) * 2 + (remaining % 3);
      levels    = levels + 1;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count(COUNT);

  // One row of COUNT addends per level, unused places tied low
  logic [(LEVELS+1)*COUNT*WIDTH-1:0] node;

  assign node[COUNT*WIDTH-1:0] = addends;

  for (genvar l = 0; l < LEVELS; l++) begin : g_level
    localparam int INPUTS  = width_after(COUNT, l);
    localparam int TRIPLES = INPUTS / 3;
    localparam int OUTPUTS = width_after(COUNT, l + 1);
    localparam int BASE_IN = l * COUNT * WIDTH;
    localparam int BASE_OUT = (l + 1) * COUNT * WIDTH;

    for (genvar t = 0; t < TRIPLES; t++) begin : g_adder
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-1:0] majority;

      assign a        = node[BASE_IN + (3*t)*WIDTH   +: WIDTH];
      assign b        = node[BASE_IN + (3*t+1)*WIDTH +: WIDTH];
      assign c        = node[BASE_IN + (3*t+2)*WIDTH +: WIDTH];
      assign majority = (a & b) | (a & c) | (b & c);

      assign node[BASE_OUT + (2*t)*WIDTH   +: WIDTH] = a ^ b ^ c;
      assign node[BASE_OUT + (2*t+1)*WIDTH +: WIDTH] = {majority[WIDTH-2:0], 1'b0};
    end

    for (genvar r = 0; r < INPUTS - 3*TRIPLES; r++) begin : g_pass
      assign node[BASE_OUT + (2*TRIPLES+r)*WIDTH +: WIDTH] = node[BASE_IN + (3*TRIPLES+r)*WIDTH +: WIDTH];
    end

    if (OUTPUTS < COUNT) begin : g_unused
      assign node[BASE_OUT + OUTPUTS*WIDTH +: (COUNT-OUTPUTS)*WIDTH] = '0;
    end
  end

  assign sum   = node[LEVELS*COUNT*WIDTH +: WIDTH];
  assign carry = node[LEVELS*COUNT*WIDTH + WIDTH +: WIDTH];

endmodule
