// Shift and compare, included by the generated scan testbench of each level

  // Each chain gets its own pseudo-random stream. Every flop drives the next scan input
  // from QN, so a bit is inverted once a flop.
  function automatic logic pattern(int chain, int index);
    int unsigned mixed;
    mixed = (chain + 1) * 32'h9E3779B9 ^ (index + 1) * 32'h85EBCA6B;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h2C1B3C6D;
    mixed = mixed ^ (mixed >> 12);
    return mixed[9];
  endfunction

  int output_checked [CHAINS];
  int output_wrong [CHAINS];
  int first_wrong_edge [CHAINS];
  int flops_checked [CHAINS];
  int flops_wrong [CHAINS];
  int first_wrong_flop [CHAINS];

  // After E rising edges the flop at position P holds input bit E - P, inverted P - 1 times,
  // so its QN and the chain's output read that bit inverted P times.
  function automatic logic expected(int chain, int edges, int position);
    return pattern(chain, edges - position) ^ position[0];
  endfunction

  task automatic check_output(int chain, int edges, logic value);
    if (edges < LENGTH[chain]) return;
    output_checked[chain]++;
    if (value !== expected(chain, edges, LENGTH[chain])) begin
      if (output_wrong[chain] == 0) first_wrong_edge[chain] = edges;
      output_wrong[chain]++;
    end
  endtask

  task automatic check_flop(int chain, int position, logic value);
    flops_checked[chain]++;
    if (value !== expected(chain, FILL, position)) begin
      if (flops_wrong[chain] == 0) first_wrong_flop[chain] = position;
      flops_wrong[chain]++;
    end
  endtask

  initial begin
    int failed;
    for (int edges = 0; edges < TOTAL; edges++) begin
      drive(edges);
      #(PERIOD_NS / 4);
      clk = 1'b1;
      #(PERIOD_NS / 2);
      clk = 1'b0;
      #(PERIOD_NS / 4 - 0.5);
      sample(edges + 1);
      if (edges + 1 == FILL) check_flops();
      if ((edges + 1) % 1000 == 0) $display("%0d shift cycles", edges + 1);
      #0.5;
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d length %0d output %0d/%0d wrong first_edge %0d flops %0d/%0d wrong first_position %0d",
               chain, LENGTH[chain], output_wrong[chain], output_checked[chain], first_wrong_edge[chain],
               flops_wrong[chain], flops_checked[chain], first_wrong_flop[chain]);
      if (output_wrong[chain] != 0 || flops_wrong[chain] != 0 || flops_checked[chain] != LENGTH[chain])
        failed++;
    end
    if (failed != 0) $fatal(1, "SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    $display("SCAN PASS: %0d chains", CHAINS);
    $finish;
  end
