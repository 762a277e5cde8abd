/^ *- prod_out_data\[0\] + NET/,/\(FIXED\|PLACED\) (/s/\(FIXED\|PLACED\) ( \(-\?[0-9]*\) -\?[0-9]* )/\1 ( \2 60000 )/
