// Model of fakeram_256x128

module fakeram_256x128 (
  input  logic clk,
  input  logic ce_in,
  input  logic we_in,
  input  logic [7:0] addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [256];

  // Plant a stuck bit on request
  // +sram_fault=PATH:ROW:BIT:VALUE makes one bit of one row read as VALUE in
  // the instance whose hierarchical name ends in PATH. Netlists escape the
  // flattened names, so backslashes and spaces are dropped before the match,
  // and a flattened netlist may put a prefix such as u_ before the path.
  // Without the plusarg every instance is a good memory.
  bit fault_on = 1'b0;
  int fault_row = 0;
  int fault_bit = 0;
  int fault_value = 0;
  string fault_request;
  string fault_path;
  string scope_name;
  string own_name;
  int position;

  // Declarations stay outside the block, which would otherwise add a scope
  // of its own to %m. Icarus lacks the string method getc, so under Icarus,
  // which runs only the four-state simulation, every SRAM stays good.
`ifndef __ICARUS__
  initial begin
    if ($value$plusargs("sram_fault=%s", fault_request)) begin
      position = 0;
      while (position < fault_request.len() && fault_request.getc(position) != ":")
        position++;
      if (position == 0 || position >= fault_request.len() - 1
          || $sscanf(fault_request.substr(position + 1, fault_request.len() - 1), "%d:%d:%d",
                     fault_row, fault_bit, fault_value) != 3)
        $fatal(1, "bad +sram_fault=%s, expected PATH:ROW:BIT:VALUE", fault_request);
      fault_path = fault_request.substr(0, position - 1);

      scope_name = $sformatf("%m");
      own_name = "";
      position = 0;
      while (position < scope_name.len()) begin
        if (scope_name.getc(position) != "\\" && scope_name.getc(position) != " ")
          own_name = $sformatf("%s%c", own_name, scope_name.getc(position));
        position++;
      end

      if (own_name == fault_path || (own_name.len() > fault_path.len()
          && own_name.substr(own_name.len() - fault_path.len(), own_name.len() - 1) == fault_path
          && own_name.getc(own_name.len() - fault_path.len() - 1) inside {".", "_"})) begin
        if (fault_row < 0 || fault_row >= 256 || fault_bit < 0 || fault_bit >= 128
            || fault_value < 0 || fault_value > 1)
          $fatal(1, "+sram_fault=%s is outside %s", fault_request, own_name);
        fault_on = 1'b1;
        $display("%s: bit %0d of row %0d stuck at %0d", own_name, fault_bit, fault_row, fault_value);
      end
    end
  end
`endif

  // Read a row through the fault
  function automatic logic [127:0] stored(int row);
    logic [127:0] value;
    value = memory[row];
    if (fault_on && row == fault_row)
      value[fault_bit] = fault_value[0];
    return value;
  endfunction

  // A write leaves the read data unchanged
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
  end

  always_ff @(posedge clk) begin
    if (ce_in && !we_in) begin
      rd_out <= stored(int'(addr_in));
    end
  end

endmodule
