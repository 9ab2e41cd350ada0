# deliberate fault for the reset check: the buffer in front of the clu_valid port loses its input
# (the netlist may list the buffer's pins in either order)
/^ *sg13g2_buf_[0-9]* \S* *(\.A(/{
N
s/\.A([^)]*)\(,\s*\.X(clu_valid))\)/.A()\1/
}
/^ *sg13g2_buf_[0-9]* \S* *(\.X(clu_valid),/{
N
s/\(\.X(clu_valid),\s*\.A(\)[^)]*)/\1)/
}
