# deliberate test bug: the release 1.2 proofs read release 1.1's units, which undercount EVT_DROPPED and act in the APB setup phase
# check: scripts/fix_proofs.sh build/pickering_pec_eco/tree/rtl build/fix_proofs
# says: fix proofs: failed: dropped_count prove dropped_count cover apb_transfer prove
# needs: build/pickering_pec_eco/tree/rtl/pec_asm_events.sv build/pickering_pec_eco/tree/rtl/pec_reg_counters.sv build/pickering_pec_eco/tree/rtl/pec_reg_channel_counts.sv build/pickering_pec_eco/tree/rtl/pec_reg_apb.sv build/pickering_pec_eco/tree/rtl/pec_clock_gate.sv

set -e
rtl=build/pickering_pec_eco/tree/rtl

# Check that these are release 1.1's units
echo "checking that $rtl has release 1.1's drop backlog and completer"
grep -q 'drop_backlog' $rtl/pec_asm_events.sv
if grep -q 'apb_penable\|stat_evt_dropped_upper' $rtl/pec_reg_apb.sv $rtl/pec_reg_counters.sv; then
  echo "$rtl already has the ports of release 1.2"
  exit 1
fi

# Add the ports of release 1.2 as release 1.1 leaves them
# Release 1.1 has no upper drop bit, and its apb_penable reaches no cell,
# so the units behave as in release 1.1.
echo "adding stat_evt_dropped_upper, tied low, and an unused apb_penable"
sed -i 's/^  output logic                stat_evt_dropped$/&,\n  output logic                stat_evt_dropped_upper/' $rtl/pec_asm_events.sv
sed -i 's/^endmodule/  assign stat_evt_dropped_upper = 1'"'"'b0;\n\n&/' $rtl/pec_asm_events.sv
sed -i 's/^  input  logic                 stat_evt_dropped,$/&\n  input  logic                 stat_evt_dropped_upper,/' $rtl/pec_reg_counters.sv
sed -i 's/^  input  logic                 apb_psel,$/&\n  input  logic                 apb_penable,/' $rtl/pec_reg_apb.sv
grep -q 'output logic                stat_evt_dropped_upper$' $rtl/pec_asm_events.sv
grep -q "assign stat_evt_dropped_upper = 1'b0;" $rtl/pec_asm_events.sv
grep -q 'input  logic                 stat_evt_dropped_upper,' $rtl/pec_reg_counters.sv
grep -q 'input  logic                 apb_penable,' $rtl/pec_reg_apb.sv
