# expect: rst_n_stage[2] no flop
# rst_n_stage[2]'s flop deleted, its output net left undriven.
/^ *\(\*.*\*\) *$/ { held = held $0 "\n"; next }
/^ *(DFF|SDF)[A-Za-z0-9_]* +\\u_reset_stage\.rst_n_stage\[2\]/ { dropping = 1; found = 1; held = ""; next }
dropping { if ($0 ~ /^ *\);/) dropping = 0; next }
{ printf "%s%s\n", held, $0; held = "" }
END { if (!found) { print "no rst_n_stage[2] flop" > "/dev/stderr"; exit 1 } }
