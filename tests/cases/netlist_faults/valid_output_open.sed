# deliberate fault for the reset check: the buffer in front of the clu_valid port loses its input
/^ *sg13g2_buf_[0-9]* \S* *(\.A(/{
N
s/\.A([^)]*)\(,\s*\.X(clu_valid))\)/.A()\1/
}
