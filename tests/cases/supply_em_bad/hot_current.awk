# Every supply segment's current times 20, header kept
BEGIN { FS = OFS = "," }
NR == 1 { print; next }
{ $7 = sprintf("%.4e", $7 * 20); print }
