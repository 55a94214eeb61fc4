s/^set_input_delay {\*}\$outside -max 440 \$axi_inputs$/set_input_delay {*}$outside -max 442 $axi_inputs/
