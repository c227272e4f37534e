s/output.resp := reading.beat.not_okay | (reading.split \& worst);/output.resp := reading.beat.not_okay;/
