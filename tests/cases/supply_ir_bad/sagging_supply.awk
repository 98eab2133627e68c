# Every node 12 mV further from its rail: down on VDD, up on VSS (set RAIL), header kept
BEGIN { FS = OFS = "," }
NR == 1 { print; next }
{ $6 = sprintf("%.6f", RAIL == "VDD" ? $6 - 0.012 : $6 + 0.012); print }
