# A routed DEF with one component line dropped, so that the count that the
# COMPONENTS line declares is not what the section holds
0,/^    - .*TAPCELL_ASAP7_75t_R/{/^    - .*TAPCELL_ASAP7_75t_R/d}
