# Labels the slow view as the fast one, as a view written with both corners loaded would be.
s/^library (pfu_ss)/library (pfu_ff)/
s/nom_temperature : 100\.0;/nom_temperature : 0.0;/
s/nom_voltage : 0\.63;/nom_voltage : 0.77;/
s/voltage_map("VDD", 0\.63);/voltage_map("VDD", 0.77);/
