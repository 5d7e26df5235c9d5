# scan_en reaches each scan_out port only through the chain's output gate.
# Every sign-off mode holds scan_en constant by case analysis, and a tester
# reads scan_out only in shift, after scan_en has settled, so this
# port-to-port path carries no timed transition in either mode. The flow
# leaves scan_en free and would otherwise time it at the functional period
# against both scan port budgets. Sign-off never reads this file.
set_false_path -from [get_ports scan_en] -to [get_ports {scan_out[*]}]

