s/^   input  logic \[3:0\]   status_errors,$/   input  logic [3:0]   status_error,/
