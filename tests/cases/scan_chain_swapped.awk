# bad chain list for the shift simulation: flip-flops 1000 and 1001 of chain 3 change places
BEGIN { FS = OFS = "\t" }
{ line[NR] = $0 }
$1 == 3 && $2 == 1000 { first = NR }
$1 == 3 && $2 == 1001 { second = NR }
END {
    if (!first || !second) exit 1
    split(line[first], a, "\t")
    split(line[second], b, "\t")
    line[first] = a[1] OFS a[2] OFS b[3] OFS a[4] OFS a[5]
    line[second] = b[1] OFS b[2] OFS a[3] OFS b[4] OFS b[5]
    for (i = 1; i <= NR; i++) print line[i]
}
