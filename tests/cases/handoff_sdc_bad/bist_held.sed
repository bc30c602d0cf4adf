# bist_en held by case analysis, as release 2.1's func constraints held it, so that no path starts at the pin
$a set_case_analysis 0 [get_ports {bist_en}]
