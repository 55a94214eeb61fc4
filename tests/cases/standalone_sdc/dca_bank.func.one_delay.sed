s/^set_input_delay {\*}\$outside -max 700 \$request$/set_input_delay {*}$outside -max 702 $request/
