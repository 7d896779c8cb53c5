# expect: rst_n_stage[0] also reaches u_stage1/rst_n
# The reset stage as synthesis used to give it: rst_n_stage[0]'s flop drives all five loads, the
# other four flops are gone and their output nets renamed to its own.

# Literal replacement, since escaped names hold brackets and dots
function swap(line, from, to,   out, at, before, after) {
  out = ""
  while ((at = index(line, from)) > 0) {
    before = at > 1 ? substr(line, at - 1, 1) : ""
    after = substr(line, at + length(from), 1)
    if (from ~ /^\\/ || (before !~ /[A-Za-z0-9_$\\]/ && after !~ /[A-Za-z0-9_$]/))
      out = out substr(line, 1, at - 1) to
    else
      out = out substr(line, 1, at - 1 + length(from))
    line = substr(line, at + length(from))
  }
  return out line
}

function register(line,   name) {
  if (line !~ /^ *(DFF|SDF)[A-Za-z0-9_]* +\\u_reset_stage\.rst_n_/) return ""
  name = line
  sub(/^.*\\u_reset_stage\./, "", name)
  sub(/\$.*$/, "", name)
  return name
}

# FLOP OUTPUT NETS
BEGIN {
  while ((status = getline line < ARGV[1]) > 0) {
    if ((name = register(line)) != "") current = name
    else if (current != "" && line ~ /^ *\.QN?\(/) {
      net = line
      sub(/^ *\.QN?\(/, "", net)
      sub(/\),? *$/, "", net)
      output[current] = net
    } else if (line ~ /^ *\);/) current = ""
  }
  close(ARGV[1])
  kept = output["rst_n_stage[0]"]
  count = 0
  for (name in output) count++
  if (status < 0 || count != 5 || kept == "") { print "no five reset flops with output nets" > "/dev/stderr"; exit 1 }
  for (name in output) if (name != "rst_n_stage[0]") renamed[output[name]] = 1
}

# REWRITE
/^ *\(\*.*\*\) *$/ { held = held $0 "\n"; next }
(name = register($0)) != "" && name != "rst_n_stage[0]" { dropping = 1; held = ""; next }
dropping { if ($0 ~ /^ *\);/) dropping = 0; next }
{
  if ($0 ~ /^ *wire /) {
    declared = $0
    sub(/^ *wire +/, "", declared)
    sub(/;.*$/, "", declared)
    if ((declared in renamed) || (declared " " in renamed)) { held = ""; next }
  }
  for (net in renamed) if (index($0, net) > 0) $0 = swap($0, net, kept)
  printf "%s%s\n", held, $0
  held = ""
}
