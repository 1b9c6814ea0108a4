package sram_fault_pkg;

  bit [63:0] stuck_mask [4][256];
  bit [63:0] stuck_value [4][256];

  function automatic void clear_faults();
    for (int sram = 0; sram < 4; sram++)
      for (int address = 0; address < 256; address++) begin
        stuck_mask[sram][address] = '0;
        stuck_value[sram][address] = '0;
      end
  endfunction

  function automatic void add_fault(int sram, int address, int bit_index, bit value);
    stuck_mask[sram][address][bit_index] = 1'b1;
    stuck_value[sram][address][bit_index] = value;
  endfunction

  function automatic logic [63:0] apply_faults(int sram, int address, logic [63:0] word);
    if (sram < 0 || sram > 3)
      return word;
    return (word & ~stuck_mask[sram][address]) | (stuck_value[sram][address] & stuck_mask[sram][address]);
  endfunction

endpackage
