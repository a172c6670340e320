# A patched DEF whose spare cells are renamed out of every cluster, so that
# it holds no spare while its component count still adds up
/^COMPONENTS/,/^END COMPONENTS/s/^\(    - \)spare_\([0-9][0-9]*_[0-9a-z]*\) /\1unused_\2 /
