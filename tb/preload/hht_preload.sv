// SRAM row preload
`timescale 1ns/1ps

module hht_preload;

  // write the requested row of one bank's SRAM model
  for (genvar bank = 0; bank < 8; bank++) begin : g_bank
    always @(hht_tb.preload_requests) begin
      if (hht_tb.preload_bank == bank && hht_tb.preload_stage inside {[1:6]}) begin
        case (hht_tb.preload_stage)
          1: hht_tb.dut.u_stage1.g_bank[bank].u_bank.u_ram.u_macro.memory[hht_tb.preload_row] = hht_tb.preload_entry;
          2: hht_tb.dut.u_stage2.g_bank[bank].u_bank.u_ram.u_macro.memory[hht_tb.preload_row] = hht_tb.preload_entry;
          3: hht_tb.dut.u_stage3.g_bank[bank].u_bank.u_ram.u_macro.memory[hht_tb.preload_row] = hht_tb.preload_entry;
          4: hht_tb.dut.u_stage4.g_bank[bank].u_bank.u_ram.u_macro.memory[hht_tb.preload_row] = hht_tb.preload_entry;
          5: hht_tb.dut.u_stage5.g_bank[bank].u_bank.u_ram.u_macro.memory[hht_tb.preload_row] = hht_tb.preload_entry;
          default: hht_tb.dut.u_stage6.g_bank[bank].u_bank.u_ram.u_macro.memory[hht_tb.preload_row] = hht_tb.preload_entry;
        endcase
        hht_tb.preload_writes = hht_tb.preload_requests;
      end
    end
  end

endmodule

// Bind into the bench, whose preload task posts each request. The paths name
// the RTL's hierarchy, so this file builds only against the RTL, never against
// a synthesized or flattened netlist.
bind hht_tb hht_preload u_preload ();
