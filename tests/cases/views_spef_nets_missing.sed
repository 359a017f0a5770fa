# SPEF that has lost the parasitics of the nets whose index begins with 1
/^\*D_NET \*1[0-9]* /,/^\*END$/d
