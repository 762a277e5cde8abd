# the top's configuration without the first line of its VDD bump points, as if a pad were left out
/^sources\.VDD = \[/{n;d;}
