# ID[15:8] that the part and release read, from ID_REVISION (0x02, 0x11 or 17; 0x01 if unset), as a decimal byte
id_revision() {
    local revision=${ID_REVISION:-0x01}
    if [[ $revision =~ ^0[xX][0-9a-fA-F]{1,2}$ ]]; then
        echo $((16#${revision:2}))
    elif [[ $revision =~ ^[0-9]{1,3}$ ]] && [ $((10#$revision)) -le 255 ]; then
        echo $((10#$revision))
    else
        echo "ID_REVISION=$revision is not a byte" >&2
        return 1
    fi
}
