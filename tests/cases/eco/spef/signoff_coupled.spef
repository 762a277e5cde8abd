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
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*NAME_MAP
*1 a
*2 b
*3 first
*4 middle
*5 last

*PORTS
clk I
d I
q O

*D_NET *1 0.002
*CONN
*I *3:QN O
*I *4:A I
*CAP
1 *1:1 0.0015
2 *1:1 *2:1 0.0005
*RES
1 *3:QN *1:1 10
2 *1:1 *4:A 10
*END

*D_NET *2 0.003
*CONN
*I *4:Y O
*I *5:D I
*CAP
1 *2:1 0.0025
2 *2:1 *1:1 0.0005
*RES
1 *4:Y *2:1 20
2 *2:1 *5:D 20
*END
