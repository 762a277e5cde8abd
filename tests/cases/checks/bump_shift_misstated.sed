# the top's configuration stating a shift of the bump grid that its table was not written for
s/^\(# written by scripts\/bump_pattern.py --shift\) [^ ]* [^ ]* /\1 10.8 0 /
