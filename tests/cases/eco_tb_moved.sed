1i // moved
