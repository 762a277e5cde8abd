*SPEF "ieee 1481-1999"
*DESIGN "tiny"
*DATE ""
*VENDOR ""
*PROGRAM ""
*VERSION ""
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 FF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*NAME_MAP
*1 first
*2 middle
*3 last
*4 b
*5 a

*PORTS
clk I
d I
q O

*D_NET *5 0.005
*CONN
*I *1:QN O
*I *2:A I
*CAP
1 *5:1 0.005
*RES
1 *1:QN *5:1 10
2 *5:1 *2:A 10
*END

*D_NET *4 0.007
*CONN
*I *2:Y O
*I *3:D I
*CAP
1 *4:1 0.007
*RES
1 *2:Y *4:1 20
2 *4:1 *3:D 20
*END
