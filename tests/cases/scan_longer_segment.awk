# Chain 0 of the top's stitch report with a segment one flop longer than the layout's, the
# report otherwise consistent.
BEGIN { FS = OFS = "\t" }
NR == 1 && $6 != "top_flops" { print "no segment columns" > "/dev/stderr"; exit 1 }
NR > 1 && $1 == 0 {
  $2 = $2 + 1; $3 = $3 == "yes" ? "no" : "yes"
  $6 = $6 + 1; $7 = $7 == "yes" ? "no" : "yes"
}
{ print }
