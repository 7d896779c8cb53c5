# Chain 0 of the top's stitch report with a partition chain and segment one flop longer and
# shorter than the layout's, so that only the partition's own report tells.
BEGIN { FS = OFS = "\t" }
NR == 1 && $6 != "top_flops" { print "no segment columns" > "/dev/stderr"; exit 1 }
NR > 1 && $1 == 0 {
  $6 = $6 - 1; $7 = $7 == "yes" ? "no" : "yes"
  $9 = $9 + 1; $10 = $10 == "yes" ? "no" : "yes"
}
{ print }
