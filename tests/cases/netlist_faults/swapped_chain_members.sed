# deliberate fault for the scan shift: positions 100 and 101 of chain 3 swapped in the chain order
/^3\t100\t/{
N
s/^\(3\t100\t[^\t]*\t[^\t]*\t\)\([^\t]*\)\(\t[^\n]*\n3\t101\t[^\t]*\t[^\t]*\t\)\([^\t]*\)/\1\4\3\2/
}
