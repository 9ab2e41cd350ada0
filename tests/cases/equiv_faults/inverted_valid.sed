# deliberate fault, expected to be found not equivalent: clu_valid leaves its register inverted
/clu_valid\$_DFF_PN0_ *(/,/;/{
s/sg13g2_\(s\?\)dfrbpq_1 /sg13g2_\1dfrbp_1 /
s/\.Q(/.Q_N(/
}
