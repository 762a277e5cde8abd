# the output register's last flag loses its reset
/m_res_tlast <= 1'b0;/d
