diff --git a/tb/unit/regs/pec_regs_tb.sv b/tb/unit/regs/pec_regs_tb.sv
index fcc6353..91f9ae6 100644
--- a/tb/unit/regs/pec_regs_tb.sv
+++ b/tb/unit/regs/pec_regs_tb.sv
@@ -1685,6 +1685,132 @@ module pec_regs_tb;
     end
   endtask
 
+  // Registers of the completer that take the core reset copy in their D logic
+  // run.sh finds them in the elaborated register block and writes their hold,
+  // so that the list follows any register that is renamed or added.
+`ifdef RESET_COPY_LIST
+`include "held_registers.svh"
+`else
+  localparam int HELD_REGISTERS = -1;
+  string held_register_name [1] = '{""};
+  task automatic hold_register(input int index, input bit hold);
+  endtask
+`endif
+
+  // Core reset that lands on a waiting CTRL write, one register lagging behind the others
+  localparam realtime RACE_LEAD = 300.0;
+  localparam int RACE_WRITES = 3;
+
+  task automatic race_scenario(input int held);
+    string label;
+    logic [31:0] read_data;
+    logic error;
+    bit aborted;
+    int cycles;
+    bit waiting;
+    bit answered;
+    int issued;
+    realtime fall;
+
+    if (held < 0) begin
+      label = "core reset race, no register held";
+    end else if (held == HELD_REGISTERS) begin
+      label = "core reset race, every listed register held";
+    end else begin
+      label = $sformatf("core reset race, %s held", held_register_name[held]);
+    end
+    $display("%s at the edge where core_rst_n lands", label);
+
+    // Start a CTRL write of SNAPSHOT and assert the core reset while it waits
+    wait_core(100 + $urandom % 64);
+    apb_align();
+    waiting = 1'b0;
+    answered = 1'b0;
+    fork
+      begin
+        apb_access(1'b1, 12'h008, 32'h1, read_data, error, aborted, cycles);
+        answered = 1'b1;
+      end
+      begin
+        for (int n = 0; n < 20 && !waiting && !answered; n++) begin
+          @(posedge apb_clk);
+          #(APB_PERIOD / 2.0);
+          waiting = dut.busy === 1'b1 && apb_penable && !apb_pready;
+        end
+        if (waiting) begin
+          #(APB_PERIOD / 2.0 - RACE_LEAD);
+          for (int index = 0; index < HELD_REGISTERS; index++) begin
+            if (index == held || held == HELD_REGISTERS) begin
+              hold_register(index, 1'b1);
+            end
+          end
+          core_rst_n_port = 1'b0;
+          base_after_reset = 1'b1;
+          fall = $realtime;
+          @(posedge apb_clk);
+          #(100.0);
+          for (int index = 0; index < HELD_REGISTERS; index++) begin
+            if (index == held || held == HELD_REGISTERS) begin
+              hold_register(index, 1'b0);
+            end
+          end
+        end
+      end
+    join
+    if (!waiting) begin
+      fail($sformatf("%s: the CTRL write never waited for the core with BUSY set", label));
+      core_rst_n_port = 1'b0;
+      base_after_reset = 1'b1;
+      fall = $realtime;
+    end else if (aborted || !error) begin
+      fail($sformatf("%s: the CTRL write waiting when core_rst_n fell completed with apb_pslverr %0b: a CTRL write already waiting when core_rst_n is asserted must be refused",
+                     label, error));
+    end
+
+    // Release the core reset after the minimum length and wait for the reload without an access
+    // A read in between would complete and so clear the completer's record of the write.
+    #(fall + RESET_LENGTH - $realtime);
+    core_rst_n_port = 1'b1;
+    for (int n = 0; n < 100 && !(core_ready === 1'b1 && dut.busy === 1'b0); n++) begin
+      @(posedge apb_clk);
+    end
+    if (!(core_ready === 1'b1 && dut.busy === 1'b0)) begin
+      fail($sformatf("%s: the core does not become ready within 100 apb_clk cycles after core_rst_n is released", label));
+    end
+    for (int i = 0; i < OBSERVED; i++) begin
+      observed[i] = 32'd0;
+    end
+
+    // Check that every CTRL write of SNAPSHOT after the core is ready takes a snapshot
+    for (int w = 1; w <= RACE_WRITES; w++) begin
+      wait_core(50 + $urandom % 50);
+      apb_align();
+      issued = snapshots_issued;
+      snapshot_check(1'b0, $sformatf("%s, CTRL write %0d after the reset", label, w));
+      if (snapshots_issued != issued + 1) begin
+        fail($sformatf("%s: CTRL write %0d of SNAPSHOT after the core reset completed with %0d snapshots issued: every CTRL write that completes without an error must be done",
+                       label, w, snapshots_issued - issued));
+      end
+    end
+  endtask
+
+  // Run one scenario with no register held, one for each register of the list, and one with all of them
+  // Holding all of them is the reset reaching the whole completer one edge later, which must be refused as well.
+  task automatic test_core_reset_race();
+    if (HELD_REGISTERS < 0) begin
+      fail("core reset race: the list of registers that take the core reset copy was not built; run the bench through run.sh");
+      return;
+    end
+    $display("core reset race: %0d registers of the completer take the core reset copy in their D logic",
+             HELD_REGISTERS);
+    for (int held = -1; held < HELD_REGISTERS; held++) begin
+      race_scenario(held);
+    end
+    if (HELD_REGISTERS > 1) begin
+      race_scenario(HELD_REGISTERS);
+    end
+  endtask
+
   // Sequence
   initial begin
     model_apb_reset();
@@ -1713,6 +1839,9 @@ module pec_regs_tb;
       $display("resets: %0d scenarios, %0d first-cycle accesses, toggle phases odd %0d even %0d",
                reset_scenarios, first_accesses, parity_seen[1], parity_seen[0]);
     end
+    if (test_name == "all" || test_name == "core_reset_race") begin
+      test_core_reset_race();
+    end
 
     // Let the last quiet time run out
     wait_core(1200);
diff --git a/tb/unit/regs/reset_copy_registers.py b/tb/unit/regs/reset_copy_registers.py
new file mode 100644
index 0000000..9fded2e
--- /dev/null
+++ b/tb/unit/regs/reset_copy_registers.py
@@ -0,0 +1,124 @@
+#!/usr/bin/env python3
+# Registers that sample the core reset copy
+
+import json
+import subprocess
+import sys
+from pathlib import Path
+
+# Completer instance searched, and the port that carries the asynchronously asserted copy
+SCOPE = "u_apb"
+RESET_COPY = "core_rst_n_in_apb"
+
+FLOPS = {"$dff", "$adff", "$aldff", "$dffsr", "$dffe", "$adffe", "$sdff", "$sdffe", "$sdffce", "$dlatch", "$adlatch"}
+DATA_PORTS = {"D", "EN", "SRST"}
+ASYNC_PORTS = {"ARST", "AD", "ALOAD", "SET", "CLR"}
+
+
+def fail(message):
+    print(f"reset_copy_registers: {message}", file=sys.stderr)
+    sys.exit(1)
+
+
+def main():
+    if len(sys.argv) < 4:
+        fail("usage: reset_copy_registers.py OUTPUT LINKS RTL_FILE...")
+    output = Path(sys.argv[1])
+    links = sys.argv[2]
+    sources = sys.argv[3:]
+
+    # Elaborate the register block with the clock gate cell as a black box
+    stub = output.with_name("icg_blackbox.sv")
+    stub.write_text("(* blackbox *)\nmodule ICGx1_ASAP7_75t_R (input CLK, input ENA, input SE, output GCLK);\nendmodule\n")
+    netlist = output.with_name("pec_regs_flat.json")
+    script = (f"read_slang -G LINKS={links} --top pec_regs {stub} {' '.join(sources)}; hierarchy -top pec_regs; "
+              f"proc; flatten; opt_clean; write_json {netlist}")
+    print(f"reset_copy_registers: elaborating pec_regs with LINKS={links}")
+    result = subprocess.run(["yosys", "-q", "-p", script], capture_output=True, text=True)
+    if result.returncode != 0:
+        fail(f"yosys failed:\n{result.stdout}{result.stderr}")
+    design = json.loads(netlist.read_text())["modules"]["pec_regs"]
+
+    # Start from the reset copy's port
+    if RESET_COPY not in design["ports"]:
+        fail(f"pec_regs has no port {RESET_COPY}")
+    reached = set(design["ports"][RESET_COPY]["bits"])
+
+    # Follow combinational cells until nothing changes
+    combinational = []
+    flops = []
+    for name, cell in design["cells"].items():
+        if cell["type"] in FLOPS:
+            flops.append((name, cell))
+        elif cell["type"].startswith("$"):
+            combinational.append(cell)
+    changed = True
+    while changed:
+        changed = False
+        for cell in combinational:
+            inputs = [bit for port, bits in cell["connections"].items()
+                      if cell["port_directions"][port] == "input" for bit in bits]
+            if any(bit in reached for bit in inputs):
+                for port, bits in cell["connections"].items():
+                    if cell["port_directions"][port] == "output":
+                        for bit in bits:
+                            if bit not in reached:
+                                reached.add(bit)
+                                changed = True
+
+    # Name each register by the scope's own wire on its outputs
+    names_of_bit = {}
+    for name, net in design["netnames"].items():
+        if name.startswith(SCOPE + ".") and "$" not in name:
+            for bit in net["bits"]:
+                names_of_bit.setdefault(bit, []).append(name)
+    in_scope = 0
+    held = {}
+    for name, cell in flops:
+        if name.startswith("$driver$"):
+            register = name[len("$driver$"):]
+        else:
+            outputs = cell["connections"].get("Q", [])
+            names = sorted({wire for bit in outputs for wire in names_of_bit.get(bit, [])}, key=len)
+            register = names[0] if names else ""
+        if not register.startswith(SCOPE + ".") or register not in design["netnames"]:
+            continue
+        in_scope += 1
+        data = any(bit in reached for port in DATA_PORTS for bit in cell["connections"].get(port, []))
+        asynchronous = any(bit in reached for port in ASYNC_PORTS for bit in cell["connections"].get(port, []))
+        if data:
+            held[register] = (len(design["netnames"][register]["bits"]), asynchronous)
+    if in_scope == 0:
+        fail(f"no register found in {SCOPE}")
+
+    # Write the list and the hold of each register for the bench
+    # Verilator gives a released variable its driven value at once, so the hold puts
+    # the held value back, which then lasts until the register's next edge as the
+    # standard has it.
+    lines = [f"localparam int HELD_REGISTERS = {len(held)};"]
+    listed = ", ".join(f'"{name}"' for name in sorted(held)) or '""'
+    lines.append(f"string held_register_name [HELD_REGISTERS > 0 ? HELD_REGISTERS : 1] = '{{{listed}}};")
+    for index, name in enumerate(sorted(held)):
+        lines.append(f"logic [{held[name][0] - 1}:0] held_value_{index};")
+    lines.append("task automatic hold_register(input int index, input bit hold);")
+    lines.append("  case (index)")
+    for index, name in enumerate(sorted(held)):
+        path = "dut." + name
+        lines.append(f"    {index}: if (hold) begin")
+        lines.append(f"      held_value_{index} = {path};")
+        lines.append(f"      force {path} = held_value_{index};")
+        lines.append("    end else begin")
+        lines.append(f"      release {path};")
+        lines.append(f"      {path} = held_value_{index};")
+        lines.append("    end")
+    lines.append("    default: ;")
+    lines.append("  endcase")
+    lines.append("endtask")
+    output.write_text("\n".join(lines) + "\n")
+    print(f"reset_copy_registers: {in_scope} registers in {SCOPE}, {len(held)} take {RESET_COPY} in their D logic")
+    for name in sorted(held):
+        print(f"reset_copy_registers:   {name}{' (also reset by it)' if held[name][1] else ''}")
+
+
+if __name__ == "__main__":
+    main()
diff --git a/tb/unit/regs/run.sh b/tb/unit/regs/run.sh
index 6c47574..7b1056b 100755
--- a/tb/unit/regs/run.sh
+++ b/tb/unit/regs/run.sh
@@ -8,14 +8,18 @@ test=${3:-all}
 root=$(cd "$(dirname "$0")/../../.." && pwd)
 build=${BUILD_DIR:-$root/build/unit_regs_$links}
 mkdir -p "$build"
+rtl="$root/rtl/pec_sync.sv $root/rtl/pec_reset_sync.sv $root/rtl/pec_clock_gate.sv
+  $root/rtl/pec_reg_apb.sv $root/rtl/pec_reg_update.sv $root/rtl/pec_reg_core.sv
+  $root/rtl/pec_reg_counters.sv $root/rtl/pec_reg_channel_counts.sv $root/rtl/pec_regs.sv"
+
+# List the completer's registers that sample the core reset copy, for the race test
+python3 "$root/tb/unit/regs/reset_copy_registers.py" "$build/held_registers.svh" "$links" $rtl
+
 echo "building the register block bench for LINKS=$links in $build"
 verilator --binary --timing -j "${JOBS:-2}" --top-module pec_regs_tb -GLINKS="$links" \
   -Wno-fatal -Wno-lint -Wno-style --x-assign unique --x-initial unique \
-  --Mdir "$build" -o pec_regs_tb \
-  "$root/rtl/pec_sync.sv" "$root/rtl/pec_reset_sync.sv" "$root/rtl/pec_clock_gate.sv" \
-  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" \
-  "$root/rtl/pec_reg_apb.sv" "$root/rtl/pec_reg_update.sv" "$root/rtl/pec_reg_core.sv" \
-  "$root/rtl/pec_reg_counters.sv" "$root/rtl/pec_reg_channel_counts.sv" "$root/rtl/pec_regs.sv" \
+  --Mdir "$build" -o pec_regs_tb +incdir+"$build" +define+RESET_COPY_LIST \
+  "$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v" $rtl \
   "$root/tb/unit/regs/pec_regs_tb.sv" > "$build/build.log" 2>&1 || { tail -40 "$build/build.log"; exit 1; }
 echo "running seed $seed, test $test"
 "$build/pec_regs_tb" +verilator+seed+"$seed" +verilator+rand+reset+2 +seed="$seed" +test="$test"
