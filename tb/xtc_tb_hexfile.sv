module xtc_tb_hexfile #(
  parameter string NAME  = "tin.hex",
  parameter int    WIDTH = 33,
  parameter int    DEPTH = 4096
);

  logic [WIDTH-1:0] entry  [DEPTH];
  logic [WIDTH-1:0] shadow [DEPTH];
  int               count;
  bit               loaded;
  bit               broken;
  string            path;

  initial begin
    string test;

    count = 0;
    broken = 1'b0;
    loaded = 1'b0;
    if (!$value$plusargs("test=%s", test))
      test = "none";
    path = {"tests/cases/", test, "/", NAME};

    // read twice over different fills, because a missing file or entry keeps the fill and
    // then differs between the two copies
    for (int i = 0; i < DEPTH; i++) begin
      entry[i] = '0;
      shadow[i] = '1;
    end
    $readmemh(path, entry);
    $readmemh(path, shadow);

    if (entry[0] != shadow[0] || entry[0] >= WIDTH'(DEPTH))
      broken = 1'b1;
    else begin
      count = int'(entry[0]);
      for (int i = 1; i <= count; i++)
        if (entry[i] != shadow[i])
          broken = 1'b1;
    end
    loaded = 1'b1;
  end

endmodule
