# Bad input for check_reset: a synthesized netlist in which the flop named by
# -v flop=NAME loads only while the synchronizer flop -v reset=NAME is
# released, so it holds its word through the reset. The netlist is read
# twice: awk -v flop=... -v reset=... -f reset_hold_enable.awk FILE FILE
function connection(line) {
  sub(/^[ \t]*\.[A-Z]+\(/, "", line)
  sub(/\),?[ \t]*$/, "", line)
  return line
}

FNR == 1 { pass++ }
/^  [A-Za-z]/ { block = "" }
/^  [A-Za-z]/ && $2 == "\\" flop { block = "flop"; found_flop = 1 }
/^  [A-Za-z]/ && $2 == "\\" reset { block = "reset"; found_reset = 1 }

pass == 1 {
  if (block == "flop" && $1 ~ /^\.D\(/) data = connection($0)
  if (block == "flop" && $1 ~ /^\.QN\(/) held = connection($0)
  if (block == "reset" && $1 ~ /^\.QN\(/) in_reset = connection($0)
  next
}

FNR == 1 && (!found_flop || !found_reset || data == "" || held == "" || in_reset == "") {
  print "reset_hold_enable: flop " flop " or reset " reset " not found" > "/dev/stderr"
  exit 1
}

/^  wire / && !declared {
  print "  wire reset_hold_q;"
  print "  wire reset_hold_run;"
  print "  wire reset_hold_d;"
  declared = 1
}

block == "flop" && $1 ~ /^\.D\(/ {
  sub(/\.D\(.*\)/, ".D(reset_hold_d)")
}

/^endmodule/ {
  print "  INVx1_ASAP7_75t_L reset_hold_q_inv (.A(" held "), .Y(reset_hold_q));"
  print "  INVx1_ASAP7_75t_L reset_hold_run_inv (.A(" in_reset "), .Y(reset_hold_run));"
  print "  AO22x1_ASAP7_75t_L reset_hold_mux (.A1(" in_reset "), .A2(reset_hold_q), .B1(reset_hold_run), .B2(" data "), .Y(reset_hold_d));"
}

{ print }
