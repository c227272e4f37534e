# Turns the AND or OR gate at the D of one register into the other kind.
# Run as: awk -v register=NAME -f eco_swap_gate.awk TABLE TABLE
BEGIN { FS = OFS = "\t" }
FNR == 1 { pass++ }
pass == 1 && $1 == "P" && $2 == register && $3 == "D" { data = $5 }
pass == 1 && $1 == "P" && $4 == "OUTPUT" { driver[$5] = $2 }
pass == 2 && $1 == "I" && $2 == driver[data] {
  if ($3 ~ /^AND/) { sub(/^AND/, "OR", $3) } else if ($3 ~ /^OR/) { sub(/^OR/, "AND", $3) }
}
pass == 2 { print }
