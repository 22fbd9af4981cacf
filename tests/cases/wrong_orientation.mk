# Upper delay bank turned to face north

export UPPER_BANK_ORIENT = MX
