// Stuck bit seeded into the SRAM models by a testbench
package sgdma_sram_seed_pkg;

  // A testbench sets these before the run or between runs. The seeded bit reads as
  // stuck_value at stuck_address in every macro that matches both filters.
  bit    stuck_enable = 1'b0;
  string stuck_instance = "";
  int    stuck_width = 0;
  int    stuck_address = 0;
  int    stuck_bit = 0;
  bit    stuck_value = 1'b0;

  // An empty stuck_instance matches every path, and a stuck_width of 0 every macro kind.
  function automatic bit seeded(string path, int width, int address);
    int length;
    if (!stuck_enable || address != stuck_address || stuck_bit >= width) begin
      return 1'b0;
    end
    if (stuck_width != 0 && stuck_width != width) begin
      return 1'b0;
    end
    length = stuck_instance.len();
    if (length == 0) begin
      return 1'b1;
    end
    for (int start = 0; start + length <= path.len(); start++) begin
      if (path.substr(start, start + length - 1) == stuck_instance) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

endpackage
