# Trigger-word fields cleared on a configuration error, in metal on 1.2's base
# Bits 0 to 27 of the output register load through an OA211x2 whose B input
# is the synchronous reset. B moves to the reset AND NOT (release_word AND
# event_config_error), so a word loaded under the error bit clears the four
# fields. Bits 0 to 6 sit north of the rest (y 82 to 86 um at the east edge),
# bits 7 to 27 south (y 43 to 54 um), so each group gets an AND2 of the
# island beside it, and both share one NAND2.
use spare_26_nand2_0
use spare_26_and2_0
use spare_35_and2_0

# Error qualified by the load
connect spare_26_nand2_0/A release_word
connect spare_26_nand2_0/B event_config_error
connect spare_26_nand2_0/Y eco_config_clear_n

# Reset AND NOT the cleared load, one net for each group
connect spare_26_and2_0/A net9560
connect spare_26_and2_0/B eco_config_clear_n
connect spare_26_and2_0/Y eco_fields_reset_south
connect spare_35_and2_0/A net9561
connect spare_35_and2_0/B eco_config_clear_n
connect spare_35_and2_0/Y eco_fields_reset_north

# Bits 0 to 6
cut u_output.g275/B
connect u_output.g275/B eco_fields_reset_north
cut u_output.g272/B
connect u_output.g272/B eco_fields_reset_north
cut u_output.g269/B
connect u_output.g269/B eco_fields_reset_north
cut u_output.g266/B
connect u_output.g266/B eco_fields_reset_north
cut u_output.g263/B
connect u_output.g263/B eco_fields_reset_north
cut u_output.g260/B
connect u_output.g260/B eco_fields_reset_north
cut u_output.g257/B
connect u_output.g257/B eco_fields_reset_north

# Bits 7 to 27
cut u_output.g254/B
connect u_output.g254/B eco_fields_reset_south
cut u_output.g251/B
connect u_output.g251/B eco_fields_reset_south
cut u_output.g248/B
connect u_output.g248/B eco_fields_reset_south
cut u_output.g245/B
connect u_output.g245/B eco_fields_reset_south
cut u_output.g242/B
connect u_output.g242/B eco_fields_reset_south
cut u_output.g239/B
connect u_output.g239/B eco_fields_reset_south
cut u_output.g235/B
connect u_output.g235/B eco_fields_reset_south
cut u_output.g232/B
connect u_output.g232/B eco_fields_reset_south
cut u_output.g229/B
connect u_output.g229/B eco_fields_reset_south
cut u_output.g226/B
connect u_output.g226/B eco_fields_reset_south
cut u_output.g222/B
connect u_output.g222/B eco_fields_reset_south
cut u_output.g218/B
connect u_output.g218/B eco_fields_reset_south
cut u_output.g215/B
connect u_output.g215/B eco_fields_reset_south
cut u_output.g212/B
connect u_output.g212/B eco_fields_reset_south
cut u_output.g209/B
connect u_output.g209/B eco_fields_reset_south
cut u_output.g206/B
connect u_output.g206/B eco_fields_reset_south
cut u_output.g202/B
connect u_output.g202/B eco_fields_reset_south
cut u_output.g199/B
connect u_output.g199/B eco_fields_reset_south
cut u_output.g196/B
connect u_output.g196/B eco_fields_reset_south
cut u_output.g193/B
connect u_output.g193/B eco_fields_reset_south
cut u_output.g189/B
connect u_output.g189/B eco_fields_reset_south
