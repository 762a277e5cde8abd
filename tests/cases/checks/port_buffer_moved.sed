s/^\( *- input1 [^ ]* + SOURCE TIMING + PLACED ( \)[0-9]* [0-9]* )/\150000 40000 )/
